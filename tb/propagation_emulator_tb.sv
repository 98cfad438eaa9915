`timescale 1ns / 1ps

// Self-checking top-level testbench of the propagation emulator
module propagation_emulator_tb;

  import propagation_model::*;

  // Clocks

  real core_period_ns = 1.25;
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 1.25;
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  // clk_reg starts at an odd offset, so its edges never meet those of clk_core
  localparam real REG_HALF_PERIOD_NS = 5.0;

  initial begin
    #3.7;
    forever #(REG_HALF_PERIOD_NS) clk_reg = ~clk_reg;
  end

  // Design under test

  logic [7:0] lane_valid = '0;
  logic [15:0] lane_slot = '0;
  logic [191:0] lane_sample = '0;
  logic epoch_strobe = 1'b0;
  wire [2:0] band_valid;
  wire [107:0] band_sample;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic rst_core_n = 1'b1;
  logic rst_reg_n = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [17:0] scan_in = '0;
  wire [17:0] scan_out;

  propagation_emulator dut (
    .lane_valid   (lane_valid),
    .lane_slot    (lane_slot),
    .lane_sample  (lane_sample),
    .epoch_strobe (epoch_strobe),
    .band_valid   (band_valid),
    .band_sample  (band_sample),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .clk_core     (clk_core),
    .clk_reg      (clk_reg),
    .rst_core_n   (rst_core_n),
    .rst_reg_n    (rst_reg_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Run state

  localparam int MAX_ERRORS = 20;
  localparam int STROBE_SETTLE_CYCLES = 40;
  localparam longint RESET_RECOVERY_CYCLES = 24;

  string test_name = "workload";
  longint instants_checked = 0;
  longint instants_nonzero = 0;
  int reads_checked = 0;
  int errors = 0;
  longint cycle = 0;
  emulator_model model;
  bit model_ready = 0;
  int sections = 2;
  int latency = 33;
  bit checking = 0;
  bit trace = 0;
  bit band_check_suspended = 0;
  int unsigned random_state = 32'h1234_5678;

  typedef struct packed {
    longint due;
    longint number;
    logic [31:0] live_mask;
    logic [107:0] sample;
  } expected_t;

  expected_t expected [$];

  // Stimulus sources

  localparam int SOURCE_RANDOM = 0;
  localparam int SOURCE_ZERO = 1;
  localparam int SOURCE_TONE = 2;
  localparam int SOURCE_STEP = 3;
  localparam int SOURCE_IMPULSE = 4;
  localparam int SOURCE_ALTERNATE = 5;

  int source_kind [CHANNELS];
  real source_frequency [CHANNELS];
  int source_amplitude [CHANNELS];
  int source_period [CHANNELS];
  longint source_instant [CHANNELS];

  // sample faults: lane_valid low (kind 0) or a wrong slot tag (kind 1)
  localparam int MAX_FAULTS = 8;
  int fault_count = 0;
  longint fault_instant [MAX_FAULTS];
  int fault_channel [MAX_FAULTS];
  int fault_kind [MAX_FAULTS];

  // Lane driver state

  int lane_phase = 0;
  longint instant_count = 0;
  longint instant_start = 0;
  bit strobe_request = 0;
  bit misaligned_strobe_request = 0;
  int strobes_issued = 0;
  longint cycles_out_of_reset = 0;

  // Figures

  longint rate_count [CHANNELS];
  longint rate_first [CHANNELS];
  longint rate_last [CHANNELS];
  bit probe_pending = 0;
  bit probe_armed = 0;
  longint probe_instant = 0;
  longint probe_input_cycle = 0;
  longint probe_output_cycle = -1;
  int probe_delay = 10;

  // Register host state

  bit host_busy = 0;
  int register_resets = 0;
  realtime last_reg_edge = 0.0;
  realtime register_reset_fall = -1.0;
  realtime core_reset_fall = -1.0;
  realtime acknowledge_time = 0.0;
  realtime request_time = 0.0;

  // Records

  typedef struct packed {
    logic [255:0] words;
    logic [7:0] channel;
    logic [3:0] slot;
  } record_t;

  typedef struct packed {
    logic [47:0] delay;
    logic [31:0] delay_rate;
    logic [31:0] phase_start;
    logic [31:0] phase_rate;
    logic [47:0] coef_start;
    logic [47:0] coef_rate;
  } parameters_t;

  record_t batch [$];

  // Helpers

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic logic [15:0] group_address(int g, logic [11:0] offset);
    return {4'(g), offset};
  endfunction

  function automatic logic [15:0] top_address(logic [11:0] offset);
    return {4'h8, offset};
  endfunction

  function automatic string band_name(int b);
    case (b)
      0: return "L1";
      1: return "L2";
      default: return "L5";
    endcase
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= MAX_ERRORS) $display("MISMATCH %s: %s (t=%0t)", test_name, message, $time);
    if (errors == MAX_ERRORS) finish_run();
  endtask

  task automatic finish_run();
    $display("checked %0d instants (%0d with signal), %0d register reads, %0d strobes", instants_checked,
             instants_nonzero, reads_checked, strobes_issued);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d mismatches in run %s", errors, test_name);
    end
    $finish;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_instants(int count);
    wait_cycles(4 * count);
  endtask

  // Parameters and records

  function automatic logic [47:0] delay_value(real samples);
    return 48'(longint'(samples * 2199023255552.0));
  endfunction

  function automatic logic [15:0] coefficient_value(real a);
    longint value;
    value = longint'(a * 32768.0);
    if (value > 32767) value = 32767;
    if (value < -32768) value = -32768;
    return 16'(value);
  endfunction

  function automatic parameters_t fixed_delay(real delay);
    parameters_t p;
    p.delay = delay_value(delay);
    p.delay_rate = '0;
    p.phase_start = '0;
    p.phase_rate = '0;
    p.coef_start = '0;
    p.coef_rate = '0;
    return p;
  endfunction

  function automatic parameters_t with_coefficient(parameters_t p, real a, logic [15:0] rate);
    p.coef_start = {3{coefficient_value(a)}};
    p.coef_rate = {3{rate}};
    return p;
  endfunction

  function automatic parameters_t with_sections(parameters_t p, real a0, logic [15:0] rate0, real a1,
                                                logic [15:0] rate1);
    p.coef_start = {coefficient_value(a1), coefficient_value(a1), coefficient_value(a0)};
    p.coef_rate = {rate1, rate1, rate0};
    return p;
  endfunction

  function automatic parameters_t random_parameters();
    parameters_t p;
    logic [31:0] fraction_low;
    logic [31:0] fraction_high;
    fraction_low = random_word();
    fraction_high = random_word();
    p.delay = {7'(random_below(128)), fraction_high[8:0], fraction_low};
    p.delay_rate = random_word();
    p.phase_start = random_word();
    p.phase_rate = random_word();
    p.coef_start = {16'(random_word()), 16'(random_word()), 16'(random_word())};
    p.coef_rate = {16'(random_word()), 16'(random_word()), 16'(random_word())};
    return p;
  endfunction

  function automatic record_t make_record(int channel, int epoch_number, parameters_t p);
    record_t r;
    r.words = record_words(8'(epoch_number), p.delay, p.delay_rate, p.phase_start, p.phase_rate,
                           p.coef_start, p.coef_rate);
    r.channel = 8'(channel);
    r.slot = 4'(epoch_number);
    return r;
  endfunction

  // Register host, four-phase on clk_reg. Callers queue for the one host
  // process, which keeps the transfer code in one place.
  bit host_claimed = 0;
  bit host_request = 0;
  bit host_write = 0;
  logic [15:0] host_address = '0;
  logic [31:0] host_data = '0;
  bit host_apply = 0;
  logic [31:0] host_rdata = '0;
  bit host_completed = 0;

  task automatic register_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                                   input bit apply, output logic [31:0] rdata, output bit completed);
    while (host_claimed) @(negedge clk_reg);
    host_claimed = 1;
    host_write = write;
    host_address = address;
    host_data = data;
    host_apply = apply;
    host_request = 1;
    wait (host_request == 0);
    rdata = host_rdata;
    completed = host_completed;
    host_claimed = 0;
  endtask

  task automatic serve_transfer();
    int waited;
    int resets_at_start;
    logic [31:0] model_value;
    logic [31:0] model_mask;
    host_completed = 0;
    host_rdata = '0;
    @(negedge clk_reg);
    resets_at_start = register_resets;
    reg_write = host_write;
    reg_addr = host_address;
    reg_wdata = host_write ? host_data : '0;
    reg_req = 1'b1;
    host_busy = 1;
    request_time = $realtime;

    waited = 0;
    forever begin
      @(negedge clk_reg);
      if (register_resets != resets_at_start || reg_ack === 1'b1) break;
      waited++;
      if (waited > 1000) begin
        fail($sformatf("no reg_ack for %s of 0x%04h", host_write ? "write" : "read", host_address));
        finish_run();
      end
    end
    if (register_resets != resets_at_start) return;

    host_rdata = reg_rdata;
    host_completed = 1;
    acknowledge_time = $realtime;
    if (host_apply && model_ready) begin
      if (host_write) begin
        model.register_write(host_address, host_data);
      end else begin
        model.register_read(host_address, model_value, model_mask);
        reads_checked++;
        if ((host_rdata & model_mask) !== (model_value & model_mask))
          fail($sformatf("read 0x%04h gave 0x%08h, expected 0x%08h (mask 0x%08h)", host_address, host_rdata,
                         model_value, model_mask));
      end
    end
    reg_req = 1'b0;

    waited = 0;
    forever begin
      @(negedge clk_reg);
      if (register_resets != resets_at_start || reg_ack === 1'b0) break;
      waited++;
      if (waited > 1000) begin
        fail($sformatf("reg_ack stuck high after 0x%04h", host_address));
        finish_run();
      end
    end
    host_busy = 0;
  endtask

  initial begin : register_host
    forever begin
      wait (host_request == 1);
      serve_transfer();
      host_request = 0;
    end
  end

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    logic [31:0] rdata;
    bit completed;
    register_transfer(1, address, data, 1, rdata, completed);
  endtask

  task automatic check_register(logic [15:0] address);
    logic [31:0] rdata;
    bit completed;
    register_transfer(0, address, '0, 1, rdata, completed);
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] rdata);
    bit completed;
    register_transfer(0, address, '0, 0, rdata, completed);
  endtask

  task automatic set_bands(int g, logic [7:0] bands);
    write_register(group_address(g, 12'h00C), {24'h0, bands});
  endtask

  task automatic set_run(logic [7:0] bits);
    write_register(top_address(12'h004), {24'h0, bits});
  endtask

  task automatic check_group(int g);
    check_register(group_address(g, 12'h010));
    check_register(group_address(g, 12'h018));
    check_register(group_address(g, 12'h01C));
  endtask

  task automatic check_top();
    check_register(top_address(12'h004));
    check_register(top_address(12'h008));
    check_register(top_address(12'h00C));
  endtask

  task automatic check_all_registers();
    check_top();
    for (int g = 0; g < GROUPS; g++) begin
      check_register(group_address(g, 12'h000));
      check_register(group_address(g, 12'h004));
      check_register(group_address(g, 12'h00C));
      check_register(group_address(g, 12'h014));
      check_group(g);
    end
  endtask

  task automatic clear_group_status(int g);
    write_register(group_address(g, 12'h010), 32'h0000_001F);
  endtask

  // Records go in group by group and word by word, so that the record halves
  // shared by several records are written once; RECORD_LO and RECORD_HI are
  // rewritten only where they differ from what they hold.
  task automatic load_batch();
    logic [31:0] low;
    logic [31:0] high;
    logic [7:0] location;
    int g;
    for (g = 0; g < GROUPS; g++) begin
      for (int w = 0; w < 4; w++) begin
        for (int j = 0; j < batch.size(); j++) begin
          if (int'(batch[j].channel) / SLOTS == g) begin
            low = batch[j].words[64 * w +: 32];
            high = batch[j].words[64 * w + 32 +: 32];
            if (model.record_lo[g] !== low) write_register(group_address(g, 12'h000), low);
            if (model.record_hi[g] !== high) write_register(group_address(g, 12'h004), high);
            location = {batch[j].channel[1:0], batch[j].slot, 2'(w)};
            write_register(group_address(g, 12'h008), {24'h0, location});
          end
        end
      end
    end
    batch.delete();
  endtask

  // Strobes

  task automatic issue_strobe();
    strobe_request = 1'b1;
    wait (strobe_request == 1'b0);
    wait_cycles(STROBE_SETTLE_CYCLES);
  endtask

  task automatic issue_strobe_now();
    strobe_request = 1'b1;
    wait (strobe_request == 1'b0);
  endtask

  // Resets

  task automatic reset_model_side();
    if (model_ready) model.core_reset();
    expected.delete();
    band_check_suspended = 0;
  endtask

  task automatic pulse_core_reset(real length_ns);
    rst_core_n = 1'b0;
    core_reset_fall = $realtime;
    reset_model_side();
    #0.001;
    if (checking && band_valid !== 3'b000) fail("band_valid not low in the cycle of core reset");
    #(length_ns - 0.001);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_register_reset(real length_ns);
    rst_reg_n = 1'b0;
    register_reset_fall = $realtime;
    register_resets++;
    reg_req = 1'b0;
    host_busy = 0;
    #0.001;
    if (checking && reg_ack !== 1'b0) fail("reg_ack not low in the cycle of register reset");
    #(length_ns - 0.001);
    rst_reg_n = 1'b1;
  endtask

  task automatic pulse_both_resets(real length_ns);
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    core_reset_fall = $realtime;
    register_reset_fall = $realtime;
    register_resets++;
    reg_req = 1'b0;
    host_busy = 0;
    reset_model_side();
    #0.001;
    if (checking && band_valid !== 3'b000) fail("band_valid not low in the cycle of core reset");
    if (checking && reg_ack !== 1'b0) fail("reg_ack not low in the cycle of register reset");
    #(length_ns - 0.001);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
  endtask

  task automatic wait_core_ready();
    wait (cycles_out_of_reset >= RESET_RECOVERY_CYCLES);
    @(negedge clk_core);
  endtask

  // Sources

  function automatic logic [23:0] source_sample(int channel, longint instant);
    int value_i;
    int value_q;
    real angle;
    logic [31:0] word;
    case (source_kind[channel])
      SOURCE_ZERO: begin
        value_i = 0;
        value_q = 0;
      end
      SOURCE_TONE: begin
        angle = 6.283185307179586 * source_frequency[channel] * real'(instant) + real'(channel);
        value_i = int'(real'(source_amplitude[channel]) * $cos(angle));
        value_q = int'(real'(source_amplitude[channel]) * $sin(angle));
      end
      SOURCE_STEP: begin
        value_i = ((instant / longint'(source_period[channel])) % 2 == 0) ? 2047 : -2048;
        value_q = ((instant / (longint'(source_period[channel]) + 1)) % 2 == 0) ? -2048 : 2047;
      end
      SOURCE_ALTERNATE: begin
        value_i = (((instant % 2) ^ ((instant / longint'(source_period[channel])) % 2)) == 0) ? 2047 : -2048;
        value_q = (((instant % 2) ^ ((instant / (longint'(source_period[channel]) + 2)) % 2)) == 0) ? -2048 : 2047;
      end
      SOURCE_IMPULSE: begin
        value_i = (instant == source_instant[channel]) ? source_amplitude[channel] : 0;
        value_q = (instant == source_instant[channel]) ? -source_amplitude[channel] : 0;
      end
      default: begin
        word = random_word();
        value_i = int'($signed(word[23:12]));
        value_q = int'($signed(word[11:0]));
      end
    endcase
    if (value_i > 2047) value_i = 2047;
    if (value_i < -2048) value_i = -2048;
    if (value_q > 2047) value_q = 2047;
    if (value_q < -2048) value_q = -2048;
    return {12'(value_i), 12'(value_q)};
  endfunction

  task automatic set_sources(int kind);
    for (int c = 0; c < CHANNELS; c++) source_kind[c] = kind;
  endtask

  task automatic add_fault(int channel, longint instant, int kind);
    if (fault_count < MAX_FAULTS) begin
      fault_channel[fault_count] = channel;
      fault_instant[fault_count] = instant;
      fault_kind[fault_count] = kind;
      fault_count++;
    end
  endtask

  // Lane driver and band checker, both at the falling edge of clk_core

  task automatic drive_lanes();
    logic [23:0] value;
    logic [1:0] tag;
    bit valid;
    int channel;
    expected_t item;
    epoch_strobe = 1'b0;
    if (misaligned_strobe_request && lane_phase == 2) begin
      // the lanes restart at slot 0 with the strobe; instants no longer line up
      misaligned_strobe_request = 0;
      band_check_suspended = 1;
      lane_phase = 0;
      instant_start = cycle;
      epoch_strobe = 1'b1;
      strobes_issued++;
      if (model_ready) model.strobe(cycle);
    end else if (lane_phase == 0) begin
      instant_start = cycle;
      if (strobe_request && cycles_out_of_reset >= RESET_RECOVERY_CYCLES) begin
        epoch_strobe = 1'b1;
        strobe_request = 0;
        strobes_issued++;
        if (model_ready) model.strobe(cycle);
        if (trace && model_ready)
          $display("strobe at instant %0d, epoch %0d, running %b", model.instants, model.epoch, model.group_run);
      end
    end
    if (lane_phase == 0 && probe_pending && instant_count == probe_instant) begin
      probe_pending = 0;
      probe_armed = 1;
      probe_input_cycle = cycle;
    end

    for (int lane = 0; lane < GROUPS; lane++) begin
      channel = lane * SLOTS + lane_phase;
      value = source_sample(channel, instant_count);
      valid = 1;
      tag = 2'(lane_phase);
      for (int f = 0; f < fault_count; f++) begin
        if (fault_channel[f] == channel && fault_instant[f] == instant_count) begin
          if (fault_kind[f] == 0) valid = 0;
          else tag = tag + 2'd1;
        end
      end
      lane_sample[24 * lane +: 24] = value;
      lane_valid[lane] = valid;
      lane_slot[2 * lane +: 2] = tag;
      if (model_ready) begin
        model.input_sample[lane][lane_phase] = value;
        model.input_accepted[lane][lane_phase] = valid && (tag == 2'(lane_phase));
      end
    end

    if (lane_phase == 3) begin
      if (model_ready && model.instant(instant_start)) begin
        item.due = model.instant_cycle + longint'(latency);
        item.number = model.instant_number;
        item.sample = model.band_word();
        item.live_mask = model.live_mask;
        expected.push_back(item);
      end
      instant_count++;
    end
    lane_phase = (lane_phase + 1) % 4;
  endtask

  task automatic count_rate(expected_t item);
    int band;
    for (int c = 0; c < CHANNELS; c++) begin
      band = int'(model.channel_band[c / SLOTS][2 * (c % SLOTS) +: 2]);
      if (item.live_mask[c] && band < BANDS && band_valid[band] === 1'b1) begin
        if (rate_count[c] == 0) rate_first[c] = cycle;
        rate_last[c] = cycle;
        rate_count[c]++;
      end
    end
  endtask

  task automatic check_band_outputs();
    expected_t item;
    bit due;
    logic [35:0] got;
    logic [35:0] want;
    due = (expected.size() > 0) && (expected[0].due == cycle);
    if (due) item = expected.pop_front();

    if (probe_armed && cycle > probe_input_cycle && band_valid[0] === 1'b1 && band_sample[35:18] !== '0) begin
      probe_armed = 0;
      probe_output_cycle = cycle;
    end

    if (!checking || band_check_suspended) return;
    if (due) begin
      if (band_valid !== 3'b111) begin
        fail($sformatf("instant %0d: band_valid %b at cycle %0d, expected 111", item.number, band_valid, cycle));
      end else begin
        for (int b = 0; b < BANDS; b++) begin
          got = band_sample[36 * b +: 36];
          want = item.sample[36 * b +: 36];
          if (got !== want)
            fail($sformatf("instant %0d %s: I %0d Q %0d, expected I %0d Q %0d (live 0x%08h)", item.number,
                           band_name(b), $signed(got[35:18]), $signed(got[17:0]), $signed(want[35:18]),
                           $signed(want[17:0]), item.live_mask));
        end
        count_rate(item);
        instants_checked++;
        if (item.sample !== '0) instants_nonzero++;
      end
    end else if (band_valid !== 3'b000) begin
      fail($sformatf("band_valid %b at cycle %0d with no instant due", band_valid, cycle));
    end
  endtask

  task automatic initialize_sources();
    for (int c = 0; c < CHANNELS; c++) begin
      source_kind[c] = SOURCE_RANDOM;
      source_frequency[c] = 0.0;
      source_amplitude[c] = 0;
      source_period[c] = 1;
      source_instant[c] = -1;
      rate_count[c] = 0;
      rate_first[c] = 0;
      rate_last[c] = 0;
    end
  endtask

  initial begin : core_side
    forever begin
      @(negedge clk_core);
      cycle++;
      if (rst_core_n === 1'b1) cycles_out_of_reset++;
      else cycles_out_of_reset = 0;
      check_band_outputs();
      drive_lanes();
    end
  end

  // Register port monitors

  always @(posedge clk_reg) last_reg_edge = $realtime;

  always @(reg_ack) begin
    if (checking && ($realtime - last_reg_edge) > 0.2 && $realtime != register_reset_fall)
      fail("reg_ack changed away from a clk_reg edge");
  end

  always @(negedge clk_reg) begin
    if (checking) begin
      if (rst_reg_n === 1'b0 && reg_ack !== 1'b0) fail("reg_ack high during register reset");
      if (rst_core_n === 1'b0 && ($realtime - core_reset_fall) > 45.0 && reg_ack !== 1'b0)
        fail("reg_ack high four clk_reg cycles into core reset");
      if (rst_reg_n === 1'b1 && reg_ack === 1'b1 && !host_busy) fail("reg_ack without a request");
      if (rst_reg_n === 1'b1 && reg_ack === 1'b0 && reg_rdata !== '0) fail("reg_rdata not zero without reg_ack");
    end
  end

  // Run start: both resets at their minimum length, then the ID register

  task automatic start_run();
    logic [31:0] identity;
    #2.0;
    pulse_both_resets(40.0);
    checking = 1;
    wait_core_ready();
    read_register(top_address(12'h000), identity);
    sections = int'(identity[7:4]);
    if (identity[31:8] !== 24'h50454D || identity[3:0] !== 4'h1 || sections < 1 || sections > 3) begin
      fail($sformatf("ID register 0x%08h", identity));
      sections = 2;
    end
    latency = 25 + 4 * sections;
    model = new(sections);
    model_ready = 1;
    check_register(top_address(12'h000));
  endtask

  function automatic logic [7:0] spread_bands(int g);
    logic [7:0] bands;
    for (int s = 0; s < SLOTS; s++) bands[2 * s +: 2] = 2'((g * SLOTS + s) % 3);
    return bands;
  endfunction

  // Sustained run: all groups busy, records refilled while strobes come. Refilling
  // all 32 channels takes the port about 31 us, far longer than a run, so epochs
  // are 2048 cycles and the port refills without a break: each channel gets a new
  // record every twelfth epoch or so and keeps ramping in between.

  localparam int WORKLOAD_EPOCHS = 8;
  localparam int WORKLOAD_EPOCH_CYCLES = 2048;
  bit refill_enabled = 0;
  bit refill_idle = 1;

  task automatic refill_records();
    int channel;
    channel = 0;
    refill_idle = 0;
    while (refill_enabled) begin
      // three epochs ahead, so the record can never race the strobe it is meant for
      batch.push_back(make_record(channel, int'(model.epoch) + 3, random_parameters()));
      load_batch();
      channel = (channel + 1) % CHANNELS;
    end
    refill_idle = 1;
  endtask

  task automatic run_workload();
    parameters_t p;
    real rate;
    real lowest_rate;
    longint span;
    int measured_latency;
    start_run();
    set_sources(SOURCE_RANDOM);
    source_kind[0] = SOURCE_ZERO;
    for (int g = 0; g < GROUPS; g++) set_bands(g, spread_bands(g));

    // impulse probe on channel 0: integer delay, both sections at a = -1 so they pass it unchanged
    p = with_coefficient(fixed_delay(real'(probe_delay)), -1.0, 16'h0000);
    batch.push_back(make_record(0, 1, p));
    load_batch();
    set_run(8'hFF);
    issue_strobe();
    source_kind[0] = SOURCE_IMPULSE;
    source_amplitude[0] = 1000;
    source_instant[0] = instant_count + 40;
    probe_instant = instant_count + 40;
    probe_pending = 1;

    // every group has one channel below the delay range and one above it
    for (int c = 0; c < CHANNELS; c++) begin
      p = random_parameters();
      if (c % SLOTS == 1) p.delay[47:41] = 7'(random_below(4));
      if (c % SLOTS == 2) p.delay[47:41] = 7'(125 + random_below(3));
      batch.push_back(make_record(c, 2, p));
    end
    load_batch();
    if (probe_output_cycle < 0) fail("impulse never reached band L1");
    measured_latency = int'(probe_output_cycle - probe_input_cycle) - 4 * probe_delay;
    if (measured_latency != latency)
      fail($sformatf("latency %0d cycles, specified %0d", measured_latency, latency));
    source_kind[0] = SOURCE_RANDOM;

    issue_strobe();
    check_top();
    refill_enabled = 1;
    fork
      refill_records();
    join_none
    for (int e = 0; e < WORKLOAD_EPOCHS; e++) begin
      wait_cycles(WORKLOAD_EPOCH_CYCLES);
      issue_strobe_now();
    end
    refill_enabled = 0;
    wait (refill_idle == 1);
    wait_cycles(STROBE_SETTLE_CYCLES + latency);
    for (int g = 0; g < GROUPS; g++) check_group(g);
    check_top();

    lowest_rate = 1.0e9;
    for (int c = 0; c < CHANNELS; c++) begin
      span = rate_last[c] - rate_first[c] + 4;
      rate = (rate_count[c] > 1) ? real'(rate_count[c]) * 1000.0 / (real'(span) * core_period_ns) : 0.0;
      if (rate < lowest_rate) lowest_rate = rate;
    end
    $display("FIGURE channel_rate_msps %0.1f", lowest_rate);
    $display("FIGURE latency_cycles %0d", measured_latency);
    $display("FIGURE allpass_sections %0d", sections);
  endtask

  // Resets: random start, each reset alone, both, first access after each

  task automatic first_access_after_reset();
    check_register(top_address(12'h000));
    write_register(group_address(3, 12'h00C), 32'h0000_00E4);
    check_register(group_address(3, 12'h00C));
  endtask

  task automatic start_after_reset(int epoch_number);
    parameters_t p;
    for (int g = 0; g < 2; g++) set_bands(g, spread_bands(g));
    p = random_parameters();
    batch.push_back(make_record(0, epoch_number, with_coefficient(fixed_delay(4.0), 0.75, 16'h0100)));
    batch.push_back(make_record(1, epoch_number, with_coefficient(fixed_delay(125.0), -0.5, 16'hFF00)));
    batch.push_back(make_record(5, epoch_number, p));
    load_batch();
    set_run(8'h03);
  endtask

  // An idle port takes reg_req at the next clk_reg rising edge. The request then
  // needs three clk_core edges to cross, and the reset asserts at once, so a reset
  // 1.5 ns after that edge reaches the core half first.
  localparam real OVERTAKE_NS = 1.5;

  task automatic overtaken_write();
    logic [31:0] rdata;
    bit completed;
    repeat (8) @(negedge clk_reg);
    fork
      register_transfer(1, group_address(6, 12'h00C), {24'h0, ~model.channel_band[6]}, 0, rdata, completed);
      begin
        wait (reg_req === 1'b1);
        #(REG_HALF_PERIOD_NS + OVERTAKE_NS);
        pulse_register_reset(40.0);
      end
    join
    if (completed) fail("write acknowledged although a register reset overtook its request");
    check_register(group_address(6, 12'h00C));
  endtask

  task automatic run_resets();
    logic [31:0] rdata;
    bit completed;
    logic [7:0] old_bands;

    // random start: traffic and strobes before any reset
    set_sources(SOURCE_RANDOM);
    repeat (3) begin
      wait_cycles(60);
      issue_strobe_now();
    end
    wait_cycles(37);
    start_run();
    first_access_after_reset();

    // records queued before a core reset
    start_after_reset(1);
    for (int e = 2; e <= 4; e++)
      for (int c = 0; c < 4; c++) batch.push_back(make_record(c, e, random_parameters()));
    load_batch();
    issue_strobe();
    wait_cycles(300);
    issue_strobe();
    wait_cycles(181);
    check_group(0);

    // core reset alone, mid-traffic, falling while band_valid is high
    wait (band_valid[0] === 1'b1);
    #0.37;
    pulse_core_reset(40.0);
    first_access_after_reset();
    wait_core_ready();
    check_all_registers();
    start_after_reset(1);
    for (int e = 1; e <= 4; e++) begin
      issue_strobe();
      check_group(0);
      check_top();
      wait_cycles(150);
    end
    check_top();

    // register reset alone, mid-traffic, falling while reg_ack is high
    fork
      read_register(top_address(12'h008), rdata);
      begin
        wait (reg_ack === 1'b1);
        #1.3;
        pulse_register_reset(40.0);
      end
    join
    first_access_after_reset();
    wait_cycles(200);
    check_group(0);

    // both together, mid-traffic
    wait (band_valid[0] === 1'b1);
    #0.23;
    pulse_both_resets(40.0);
    first_access_after_reset();
    wait_core_ready();
    check_all_registers();
    start_after_reset(1);
    issue_strobe();
    check_top();
    wait_cycles(300);
    issue_strobe();
    wait_cycles(200);
    check_group(0);
    check_group(1);

    // register reset in the middle of a write: it may or may not have executed
    old_bands = model.channel_band[6];
    fork
      register_transfer(1, group_address(6, 12'h00C), 32'h0000_0039, 0, rdata, completed);
      begin
        wait (reg_req === 1'b1);
        #23.0;
        pulse_register_reset(40.0);
      end
    join
    read_register(group_address(6, 12'h00C), rdata);
    if (rdata[7:0] !== old_bands && rdata[7:0] !== 8'h39)
      fail($sformatf("CHANNEL_BAND after a register reset in its write: 0x%02h", rdata[7:0]));
    if (completed && rdata[7:0] !== 8'h39) fail("acknowledged write lost by a register reset");
    model.channel_band[6] = rdata[7:0];
    first_access_after_reset();
    wait_cycles(100);

    // register reset just after the port took a write: the reset reaches the core
    // half of the handshake before the request has crossed, so the write is dropped
    overtaken_write();
    first_access_after_reset();

    // test mode: the reset pins act directly
    test_mode = 1'b1;
    wait_cycles(20);
    pulse_both_resets(40.0);
    first_access_after_reset();
    test_mode = 1'b0;
    wait_core_ready();
    start_after_reset(1);
    issue_strobe();
    wait_cycles(300);
    check_group(0);
  endtask

  // Core and register resets swept over the cycles of a transfer

  task automatic sweep_point(bit write, real offset_ns, real length_ns, bit register_side,
                             logic [15:0] address, logic [31:0] data, output logic [31:0] rdata,
                             output bit acknowledged_before, output bit requested_after);
    bit completed;
    realtime fall;
    if (offset_ns < 0.0) begin
      fork
        if (register_side) pulse_register_reset(length_ns);
        else pulse_core_reset(length_ns);
        begin
          #(-offset_ns);
          register_transfer(write, address, data, 0, rdata, completed);
        end
      join
    end else begin
      fork
        register_transfer(write, address, data, 0, rdata, completed);
        begin
          wait (reg_req === 1'b1);
          #(offset_ns);
          if (register_side) pulse_register_reset(length_ns);
          else pulse_core_reset(length_ns);
        end
      join
    end
    fall = register_side ? register_reset_fall : core_reset_fall;
    acknowledged_before = completed && (acknowledge_time < fall);
    requested_after = (request_time > fall);
    wait_core_ready();
    wait_cycles(8);
  endtask

  // coarse steps around the transfer, one clk_core cycle apart near its execution
  localparam int SWEEP_POINTS = 45;

  function automatic real sweep_offset(int point);
    if (point < 8) return -12.5 + 3.75 * real'(point);
    if (point < 25) return 15.0 + 1.25 * real'(point - 8);
    return 37.5 + 3.75 * real'(point - 25);
  endfunction

  task automatic run_reset_sweep();
    logic [31:0] pattern;
    logic [31:0] rdata;
    logic [31:0] low;
    logic [31:0] high;
    logic [7:0] location;
    bit acknowledged_early;
    bit requested_late;
    bit completed;
    real offset;
    real length;
    int next;
    start_run();
    set_sources(SOURCE_RANDOM);

    // reads of RECORD_LO, which the core reset clears
    for (int point = 0; point < SWEEP_POINTS; point++) begin
      offset = sweep_offset(point) + 0.13;
      length = (point % 7 == 3) ? 120.0 : 40.0;
      pattern = 32'hA5C3_0000 | 32'(point);
      write_register(group_address(5, 12'h000), pattern);
      sweep_point(0, offset, length, 0, group_address(5, 12'h000), '0, rdata, acknowledged_early, requested_late);
      if (trace)
        $display("read sweep %0.2f ns: 0x%08h early %0d late %0d", offset, rdata, acknowledged_early, requested_late);
      if (rdata !== pattern && rdata !== 32'h0)
        fail($sformatf("read swept by core reset at %0.2f ns gave 0x%08h", offset, rdata));
      if (acknowledged_early && rdata !== pattern)
        fail($sformatf("read acknowledged before core reset at %0.2f ns gave 0x%08h", offset, rdata));
      if (requested_late && rdata !== 32'h0)
        fail($sformatf("read requested in core reset at %0.2f ns gave 0x%08h", offset, rdata));
    end

    // commits of RECORD_HI:RECORD_LO; a second execution after the reset would store
    // zero, and a lost one leaves the marker committed before it
    location = 8'hE4;
    for (int point = 0; point < SWEEP_POINTS; point++) begin
      offset = sweep_offset(point) + 0.29;
      length = (point % 7 == 5) ? 120.0 : 40.0;
      pattern = 32'h5A00_0000 | 32'(point << 8);
      write_register(group_address(5, 12'h000), pattern | 32'h33);
      write_register(group_address(5, 12'h004), pattern | 32'h22);
      write_register(group_address(5, 12'h008), {24'h0, location});
      write_register(group_address(5, 12'h000), pattern | 32'h11);
      sweep_point(1, offset, length, 0, group_address(5, 12'h008), {24'h0, location}, rdata, acknowledged_early, requested_late);
      write_register(group_address(5, 12'h008), {23'h0, 1'b1, location});
      read_register(group_address(5, 12'h000), low);
      read_register(group_address(5, 12'h004), high);
      if (trace)
        $display("commit sweep %0.2f ns: 0x%08h%08h early %0d late %0d", offset, high, low, acknowledged_early,
                 requested_late);
      if (!({high, low} === {pattern | 32'h22, pattern | 32'h11} || {high, low} === 64'h0))
        fail($sformatf("commit swept by core reset at %0.2f ns stored 0x%08h%08h", offset, high, low));
      if (acknowledged_early && low !== (pattern | 32'h11))
        fail($sformatf("commit acknowledged before core reset at %0.2f ns executed again", offset));
      if (requested_late && {high, low} !== 64'h0)
        fail($sformatf("commit requested in core reset at %0.2f ns ran before it", offset));
      model.memory[5][location] = {high, low};
      model.record_lo[5] = low;
      model.record_hi[5] = high;
      check_register(group_address(5, 12'h000));
    end

    // commits held up by a prefetch burst: the strobe turns a complete slot of group 6
    // into the next one just as the commit arrives, and the core reset lands before
    // the burst has ended; the commit must then run after the reset, never be lost
    location = 8'h64;
    for (int point = 0; point < 8; point++) begin
      offset = 19.0 + 1.25 * real'(point) + 0.29;
      pattern = 32'h3C00_0000 | 32'(point << 8);
      next = int'(model.epoch) + 2;
      write_register(group_address(6, 12'h000), pattern | 32'h33);
      write_register(group_address(6, 12'h004), pattern | 32'h22);
      write_register(group_address(6, 12'h008), {24'h0, 2'd0, 4'(next), 2'd0});
      write_register(group_address(6, 12'h008), {24'h0, 2'd0, 4'(next), 2'd3});
      write_register(group_address(6, 12'h008), {24'h0, location});
      write_register(group_address(6, 12'h000), pattern | 32'h11);
      fork
        register_transfer(1, group_address(6, 12'h008), {24'h0, location}, 0, rdata, completed);
        // the burst then starts in the cycle in which the commit reaches the group
        begin
          wait (reg_req === 1'b1);
          #17.5;
          issue_strobe_now();
        end
        begin
          wait (reg_req === 1'b1);
          #(offset);
          pulse_core_reset(40.0);
        end
      join
      wait_core_ready();
      write_register(group_address(6, 12'h008), {23'h0, 1'b1, location});
      read_register(group_address(6, 12'h000), low);
      read_register(group_address(6, 12'h004), high);
      if (trace) $display("burst sweep %0.2f ns: 0x%08h%08h", offset, high, low);
      if (!({high, low} === {pattern | 32'h22, pattern | 32'h11} || {high, low} === 64'h0))
        fail($sformatf("commit behind a burst, core reset at %0.2f ns: stored 0x%08h%08h", offset, high, low));
      model.memory[6][location] = {high, low};
      model.record_lo[6] = low;
      model.record_hi[6] = high;
    end

    // register reset over a write of CHANNEL_BAND; a lost write is allowed, a double one is not visible
    for (int point = 0; point < 16; point++) begin
      offset = 6.25 * real'(point) + 0.41;
      pattern = 32'(8'h1B + point);
      sweep_point(1, offset, 40.0, 1, group_address(6, 12'h00C), pattern, rdata, acknowledged_early, requested_late);
      read_register(group_address(6, 12'h00C), rdata);
      if (trace) $display("register sweep %0.2f ns: 0x%02h early %0d", offset, rdata[7:0], acknowledged_early);
      if (acknowledged_early && rdata[7:0] !== pattern[7:0])
        fail($sformatf("write acknowledged before register reset at %0.2f ns was lost", offset));
      if (rdata[7:0] !== pattern[7:0] && rdata[7:0] !== model.channel_band[6])
        fail($sformatf("CHANNEL_BAND 0x%02h after register reset at %0.2f ns", rdata[7:0], offset));
      model.channel_band[6] = rdata[7:0];
    end

    // register reset over a read, then both resets over a write
    for (int point = 0; point < 8; point++) begin
      offset = 12.5 * real'(point) + 0.67;
      sweep_point(0, offset, 40.0, 1, group_address(6, 12'h00C), '0, rdata, acknowledged_early, requested_late);
      check_register(group_address(6, 12'h00C));
    end
    for (int point = 0; point < 8; point++) begin
      offset = 12.5 * real'(point) + 0.83;
      pattern = 32'(8'h71 + point);
      fork
        register_transfer(1, group_address(6, 12'h00C), pattern, 0, rdata, acknowledged_early);
        begin
          wait (reg_req === 1'b1);
          #(offset);
          pulse_both_resets(40.0);
        end
      join
      wait_core_ready();
      read_register(group_address(6, 12'h00C), rdata);
      if (rdata[7:0] !== pattern[7:0] && rdata[7:0] !== 8'h00)
        fail($sformatf("CHANNEL_BAND 0x%02h after both resets at %0.2f ns", rdata[7:0], offset));
      model.channel_band[6] = rdata[7:0];
    end
    check_top();
  endtask

  // Epochs: late record, stale tag, lost and extra strobes

  localparam int EPOCH_CYCLES = 400;

  task automatic family_records(int first_channel, int count, int epoch_number, real base_delay);
    parameters_t p;
    for (int c = first_channel; c < first_channel + count; c++) begin
      p = with_coefficient(fixed_delay(base_delay + 3.25 * real'(c) + real'(epoch_number % 4)), 0.375, 16'h0040);
      p.phase_start = 32'h1000_0000 * (c + 1);
      p.phase_rate = 32'h0123_4567;
      p.delay_rate = 32'h0100_0000 * epoch_number;
      batch.push_back(make_record(c, epoch_number, p));
    end
  endtask

  task automatic run_epochs();
    record_t stale;
    start_run();
    set_sources(SOURCE_RANDOM);
    set_bands(0, 8'b00_10_01_00);
    set_bands(1, 8'b11_00_10_01);
    set_run(8'h03);

    // epoch 2 of channel 1 comes late; channel 2 holds a record from sixteen epochs back for epoch 3
    family_records(0, 4, 1, 20.0);
    family_records(0, 4, 2, 30.0);
    family_records(0, 4, 3, 10.0);
    batch.delete(5);
    batch.delete(9);
    load_batch();
    stale = make_record(2, 3, fixed_delay(50.0));
    stale.words[55:48] = 8'd243;
    batch.push_back(stale);
    load_batch();

    issue_strobe();
    check_group(0);

    // channel 0's record for epoch 2 is staged: rewriting its slot leaves the staged one in use
    family_records(0, 1, 2, 77.0);
    load_batch();
    check_group(0);
    wait_cycles(EPOCH_CYCLES);
    issue_strobe();
    check_group(0);
    family_records(1, 1, 2, 40.0);
    load_batch();
    check_group(0);
    clear_group_status(0);
    wait_cycles(EPOCH_CYCLES);
    issue_strobe();
    check_group(0);
    check_group(1);
    clear_group_status(0);
    clear_group_status(1);

    // lost strobe: the queued records follow the strobes that do come
    family_records(0, 4, 4, 60.0);
    family_records(0, 4, 5, 12.0);
    load_batch();
    wait_cycles(2 * EPOCH_CYCLES);
    issue_strobe();
    check_group(0);
    wait_cycles(EPOCH_CYCLES);
    issue_strobe();
    check_group(0);

    // extra strobe 64 cycles after a strobe, with and without the next record queued
    family_records(0, 4, 6, 25.0);
    family_records(0, 4, 7, 90.0);
    load_batch();
    wait_cycles(EPOCH_CYCLES);
    issue_strobe_now();
    wait_cycles(63);
    issue_strobe();
    check_group(0);
    wait_cycles(EPOCH_CYCLES);
    issue_strobe_now();
    wait_cycles(63);
    issue_strobe();
    check_group(0);
    clear_group_status(0);
    family_records(0, 4, 10, 33.0);
    load_batch();
    wait_cycles(EPOCH_CYCLES);
    issue_strobe();
    check_group(0);
    check_top();
    wait_cycles(EPOCH_CYCLES);
  endtask

  // Races with a strobe: a commit of word 3 and a GROUP_RUN write swept across
  // the strobe. Groups 6 and 7 carry no band, so the undecided outcome never
  // reaches the sums; it is read back from the registers instead. Then a group
  // restarted before it has drained, and a commit that meets prefetch bursts.

  localparam int RACE_POINTS = 20;

  task automatic run_races();
    record_t r;
    logic [31:0] status;
    logic [31:0] top_status;
    logic [31:0] rdata;
    logic [7:0] bits;
    logic [7:0] location;
    bit completed;
    bit missed;
    int slot;
    int next;
    int used;
    real threshold;
    realtime request;
    realtime idle_latency;
    realtime latency;
    start_run();
    set_sources(SOURCE_RANDOM);
    set_bands(0, 8'b00_10_01_00);
    set_bands(1, spread_bands(1));
    set_bands(6, 8'hFF);
    set_bands(7, 8'hFF);
    set_run(8'h83);
    family_records(0, 8, 1, 14.0);
    load_batch();
    issue_strobe();

    // the record is used at its own epoch if the commit is in time, and never later
    used = 0;
    for (int point = 0; point < RACE_POINTS; point++) begin
      slot = point % SLOTS;
      next = int'(model.epoch) + 1;
      r = make_record(7 * SLOTS + slot, next, random_parameters());
      for (int w = 0; w < 4; w++) begin
        write_register(group_address(7, 12'h000), r.words[64 * w +: 32]);
        write_register(group_address(7, 12'h004), r.words[64 * w + 32 +: 32]);
        if (w < 3) write_register(group_address(7, 12'h008), {24'h0, 2'(slot), 4'(next), 2'(w)});
      end
      clear_group_status(7);
      fork
        register_transfer(1, group_address(7, 12'h008), {24'h0, 2'(slot), 4'(next), 2'd3}, 0, rdata, completed);
        begin
          wait (reg_req === 1'b1);
          #(2.5 * real'(point) + 3.0);
          issue_strobe_now();
        end
      join
      wait_cycles(STROBE_SETTLE_CYCLES);
      read_register(group_address(7, 12'h010), status);
      if (!status[slot]) begin
        used++;
        if (!status[8 + slot]) fail($sformatf("record of epoch %0d used but channel %0d not live", next, 28 + slot));
      end
      if (trace) $display("commit race %0d: epoch %0d %s", point, next, status[slot] ? "missed" : "used");
      write_register(group_address(7, 12'h010), 32'h0000_001F);
      issue_strobe();
      read_register(group_address(7, 12'h010), status);
      if (!status[slot]) fail($sformatf("record of epoch %0d applied at the strobe after it", next));
    end
    if (trace) $display("commit race: %0d of %0d in time", used, RACE_POINTS);

    // the groups and the hub take a run bit written in any cycle at the same strobe;
    // the first offset at which the write is in time is kept for the restart below
    threshold = -1.0;
    missed = 0;
    for (int point = 0; point < 12; point++) begin
      bits = model.group_run ^ 8'h40;
      fork
        register_transfer(1, top_address(12'h004), {24'h0, bits}, 0, rdata, completed);
        begin
          wait (reg_req === 1'b1);
          #(3.75 * real'(point) + 5.0);
          issue_strobe_now();
        end
      join
      model.group_run = bits;
      wait_cycles(STROBE_SETTLE_CYCLES);
      read_register(top_address(12'h00C), top_status);
      read_register(group_address(6, 12'h010), status);
      if (top_status[14] !== status[12]) fail("group 6 and the top disagree on its run bit");
      if (trace) $display("run race %0d: %s", point, (status[12] == bits[6]) ? "this strobe" : "next strobe");
      if (status[12] == bits[6] && missed && threshold < 0.0) threshold = 3.75 * real'(point) + 5.0;
      missed = (status[12] != bits[6]);
      model.running[6] = status[12];
      issue_strobe();
      check_top();
      check_register(group_address(6, 12'h010));
    end
    check_group(0);

    // group 1 stops and starts again three instants later, before its last samples
    // have left: channel 5, live again from the restart, starts its sections from
    // zero and not from the samples that were still in flight
    if (threshold < 0.0) begin
      fail("the run race found no offset at which the write reached its strobe");
    end else begin
      batch.push_back(make_record(5, int'(model.epoch) + 2, with_coefficient(fixed_delay(6.0), 0.625, 16'h0000)));
      load_batch();
      bits = model.group_run;
      set_run(bits & ~8'h02);
      fork
        register_transfer(1, top_address(12'h004), {24'h0, bits}, 0, rdata, completed);
        begin
          wait (reg_req === 1'b1);
          request = $realtime;
          #(threshold - 5.0);
          issue_strobe_now();
          model.group_run = bits;
          #(request + threshold + 10.0 - $realtime);
          issue_strobe_now();
        end
      join
      wait_cycles(STROBE_SETTLE_CYCLES);
      check_group(1);
      check_top();
    end

    // bursts of all four channels of group 1 start at a strobe, raced by a commit to
    // a word that no record uses; it waits for one burst at most, four clk_core cycles,
    // so it is acknowledged at most one clk_reg cycle later than on an idle memory
    location = {2'd0, 4'(int'(model.epoch) + 3), 2'd1};
    register_transfer(1, group_address(1, 12'h008), {24'h0, location}, 1, rdata, completed);
    idle_latency = acknowledge_time - request_time;
    write_register(group_address(1, 12'h000), 32'h0);
    for (int point = 0; point < 6; point++) begin
      // words 0 and 3 of the slot after next, with a tag that never matches
      next = int'(model.epoch) + 2;
      write_register(group_address(1, 12'h004), {8'h0, 8'(next + 128), 16'h0});
      for (int c = 0; c < SLOTS; c++) begin
        write_register(group_address(1, 12'h008), {24'h0, 2'(c), 4'(next), 2'd0});
        write_register(group_address(1, 12'h008), {24'h0, 2'(c), 4'(next), 2'd3});
      end
      location = {2'd0, 4'(next + 1), 2'd1};
      fork
        register_transfer(1, group_address(1, 12'h008), {24'h0, location}, 1, rdata, completed);
        begin
          wait (reg_req === 1'b1);
          #(5.0 * real'(point) + 2.5);
          issue_strobe_now();
        end
      join
      latency = acknowledge_time - request_time;
      if (trace) $display("burst race %0d: %0.1f ns, idle %0.1f ns", point, latency, idle_latency);
      if (latency > idle_latency + 10.5)
        fail($sformatf("commit raced by a strobe %0.1f ns after its request took %0.1f ns, idle %0.1f ns",
                       5.0 * real'(point) + 2.5, latency, idle_latency));
      wait_cycles(STROBE_SETTLE_CYCLES);
    end
    check_group(1);

    misplaced_record_race();
  endtask

  // Misplaced record: channel 0's slot for epoch e holds the record of e + 1. It is
  // dropped unless a strobe lands in its prefetch burst, and then it must be staged
  // whole from that slot although the strobe has moved the next slot on. Channel 1
  // gets the same record in its own slot and the same input, so L2 (channel 0) and
  // L5 (channel 1) must agree. The model does not know which strobes win, so the
  // band check stays off until the core reset at the end.

  localparam int MISPLACED_POINTS = 12;

  task automatic misplaced_record_race();
    parameters_t p;
    record_t r;
    logic [63:0] other_word;
    logic [31:0] status;
    logic [31:0] rdata;
    logic [35:0] raced;
    logic [35:0] placed;
    bit completed;
    int next;
    int used;
    int signal_cycles;

    band_check_suspended = 1;
    set_run(8'h00);
    issue_strobe();
    for (int c = 0; c < 2; c++) begin
      source_kind[c] = SOURCE_STEP;
      source_period[c] = 5;
    end
    set_bands(0, 8'b11_11_10_01);
    p = with_sections(fixed_delay(6.5), 0.375, 16'h0040, 0.5, 16'h0000);
    p.phase_start = 32'h1000_0000;
    p.phase_rate = 32'h0123_4567;
    other_word = {16'h0000, coefficient_value(0.25), 16'h0100, coefficient_value(-0.75)};

    used = 0;
    for (int point = 0; point < MISPLACED_POINTS; point++) begin
      next = int'(model.epoch) + 1;
      r = make_record(0, next + 1, p);
      for (int w = 0; w < 3; w++) begin
        write_register(group_address(0, 12'h000), r.words[64 * w +: 32]);
        write_register(group_address(0, 12'h004), r.words[64 * w + 32 +: 32]);
        write_register(group_address(0, 12'h008), {24'h0, 2'd0, 4'(next), 2'(w)});
        write_register(group_address(0, 12'h008), {24'h0, 2'd1, 4'(next + 1), 2'(w)});
      end
      // a different word 3 in channel 0's next slot, left incomplete by a commit of word 0
      write_register(group_address(0, 12'h000), other_word[31:0]);
      write_register(group_address(0, 12'h004), other_word[63:32]);
      write_register(group_address(0, 12'h008), {24'h0, 2'd0, 4'(next + 1), 2'd3});
      write_register(group_address(0, 12'h008), {24'h0, 2'd0, 4'(next + 1), 2'd0});
      write_register(group_address(0, 12'h000), r.words[192 +: 32]);
      write_register(group_address(0, 12'h004), r.words[224 +: 32]);
      write_register(group_address(0, 12'h008), {24'h0, 2'd1, 4'(next + 1), 2'd3});
      set_run(8'h01);

      fork
        register_transfer(1, group_address(0, 12'h008), {24'h0, 2'd0, 4'(next), 2'd3}, 0, rdata, completed);
        begin
          wait (reg_req === 1'b1);
          #(2.5 * real'(point) + 10.0);
          issue_strobe_now();
        end
      join
      model.memory[0][{2'd0, 4'(next), 2'd3}] = r.words[192 +: 64];
      wait_cycles(STROBE_SETTLE_CYCLES);
      issue_strobe();
      read_register(group_address(0, 12'h010), status);
      if (!status[9]) fail($sformatf("channel 1 not live at epoch %0d", next + 1));
      if (trace) $display("misplaced record %0d: %s", point, status[8] ? "used" : "dropped");

      if (status[8]) begin
        used++;
        signal_cycles = 0;
        for (int cycle_count = 0; cycle_count < 240; cycle_count++) begin
          @(negedge clk_core);
          raced = band_sample[36 +: 36];
          placed = band_sample[72 +: 36];
          if (raced !== placed) begin
            fail($sformatf("misplaced record %0d: L2 I %0d Q %0d, same record in its slot gives L5 I %0d Q %0d",
                           point, $signed(raced[35:18]), $signed(raced[17:0]), $signed(placed[35:18]),
                           $signed(placed[17:0])));
            break;
          end
          if (placed !== '0) signal_cycles++;
        end
        if (signal_cycles == 0) fail($sformatf("misplaced record %0d: no signal reached L5", point));
      end

      set_run(8'h00);
      issue_strobe();
    end
    if (trace) $display("misplaced record: used at %0d of %0d points", used, MISPLACED_POINTS);

    pulse_core_reset(40.0);
    wait_core_ready();
    check_top();
  endtask

  // Groups: stop and restart mid-traffic, a stopped group loaded and started

  task automatic run_groups();
    parameters_t p;
    start_run();
    set_sources(SOURCE_RANDOM);
    for (int g = 0; g < 4; g++) set_bands(g, spread_bands(g));
    set_run(8'h07);
    for (int c = 0; c < 12; c++) batch.push_back(make_record(c, 1, random_parameters()));
    // group 1 gets records for the epoch it stops at and the one it spends stopped
    for (int c = 4; c < 8; c++) batch.push_back(make_record(c, 3, random_parameters()));
    for (int c = 4; c < 8; c++) batch.push_back(make_record(c, 4, random_parameters()));
    load_batch();
    issue_strobe();
    wait_cycles(300);
    issue_strobe();
    set_run(8'h05);
    wait_cycles(200);
    issue_strobe();
    check_group(1);
    check_top();

    // group 3 is loaded while stopped, for the epoch at which it starts
    for (int c = 12; c < 16; c++) batch.push_back(make_record(c, 4, random_parameters()));
    for (int c = 12; c < 16; c++) batch.push_back(make_record(c, 5, random_parameters()));
    // group 1 restarts at epoch 5 with large delays, after its buffer filled
    p = with_coefficient(fixed_delay(125.0), 0.5, 16'h0000);
    batch.push_back(make_record(4, 5, p));
    p = with_coefficient(fixed_delay(124.5), -0.5, 16'h0000);
    batch.push_back(make_record(5, 5, p));
    batch.push_back(make_record(6, 5, random_parameters()));
    batch.push_back(make_record(7, 5, with_coefficient(fixed_delay(4.0), 0.9, 16'h0000)));
    load_batch();
    set_run(8'h0D);
    wait_cycles(100);
    issue_strobe();
    check_group(3);
    wait_cycles(300);
    set_run(8'h0F);
    issue_strobe();
    check_group(1);
    check_group(3);
    check_top();
    wait_cycles(700);

    // stop everything, then start group 2 alone at the next strobe
    set_run(8'h00);
    issue_strobe();
    check_top();
    for (int c = 8; c < 12; c++) batch.push_back(make_record(c, 7, random_parameters()));
    load_batch();
    set_run(8'h04);
    wait_cycles(100);
    issue_strobe();
    check_group(2);
    wait_cycles(600);
  endtask

  // Delays: steps at epochs, the limits 4.0 and 125.0, and ramps across them

  task automatic delay_sequence(int channel, logic [31:0] rate, real delays [12]);
    parameters_t p;
    for (int e = 0; e < 12; e++) begin
      p = with_coefficient(fixed_delay(delays[e]), 0.25 * real'(channel) - 0.4, 16'h0000);
      p.delay_rate = rate;
      p.phase_start = 32'h4000_0000 * channel;
      batch.push_back(make_record(channel, e + 1, p));
    end
  endtask

  task automatic run_delays();
    real steps [12];
    start_run();
    set_sources(SOURCE_RANDOM);
    source_kind[1] = SOURCE_TONE;
    source_frequency[1] = 0.0371;
    source_amplitude[1] = 2000;
    set_bands(0, 8'b10_01_00_11);
    set_bands(1, 8'b11_11_11_00);
    set_run(8'h03);

    steps = '{10.0, 12.0, 10.0, 11.0, 10.0, 9.0, 7.0, 4.0, 3.0, 0.0, 125.0, 127.5};
    delay_sequence(0, 32'h0000_0000, steps);
    steps = '{60.25, 62.75, 60.1, 124.95, 4.0, 127.99, 30.0, 29.0, 31.0, 124.0, 126.0, 5.5};
    delay_sequence(1, 32'h7FFF_FFFF, steps);
    steps = '{4.05, 125.3, 70.0, 20.0, 0.02, 4.1, 120.0, 118.0, 119.0, 8.0, 125.0, 4.0};
    delay_sequence(2, 32'h8000_0000, steps);
    steps = '{17.5, 17.0, 16.5, 16.0, 18.75, 100.125, 99.0, 98.5, 50.0, 4.5, 124.5, 64.0};
    delay_sequence(3, 32'h0003_0000, steps);
    load_batch();
    batch.push_back(make_record(4, 1, with_coefficient(fixed_delay(4.0), 0.0, 16'h0000)));
    load_batch();
    for (int e = 1; e <= 12; e++) begin
      issue_strobe();
      wait_cycles(260);
    end
    check_group(0);
  endtask

  // Saturation: full-scale steps and tones with a = 0.5, rotator at 45 degrees, band sums at the limit

  task automatic run_saturation();
    parameters_t p;
    start_run();
    for (int c = 0; c < CHANNELS; c++) begin
      if (c < 16) begin
        source_kind[c] = SOURCE_STEP;
        source_period[c] = 24;
      end else if (c < 24) begin
        // near a third of the rate, where the allpass difference x - y' peaks for a = 0.5
        source_kind[c] = SOURCE_TONE;
        source_amplitude[c] = 2047;
        source_frequency[c] = (c % 2 == 0) ? 0.3333 : 0.3291;
      end else begin
        source_kind[c] = SOURCE_ALTERNATE;
        source_period[c] = 5 + c % 4;
      end
    end
    for (int g = 0; g < GROUPS; g++) set_bands(g, (g < 7) ? 8'h00 : 8'b10_01_10_01);
    set_run(8'hFF);
    for (int c = 0; c < CHANNELS; c++) begin
      p = with_coefficient(fixed_delay(8.5 + real'(c % 4)), 0.5, 16'h0000);
      p.phase_start = (c % 4 == 3) ? 32'h2000_0000 : 32'h0;
      batch.push_back(make_record(c, 1, p));
    end
    load_batch();
    issue_strobe();
    wait_cycles(400);

    // full-scale steps while the coefficients wrap between +1 and -1: the section
    // state then adds up to three times full scale, so sections, rotator and band
    // sums all clip; groups 0 to 5 are identical so that their outputs add up
    for (int c = 0; c < CHANNELS; c++) begin
      source_kind[c] = SOURCE_STEP;
      if (c < 24) begin
        source_period[c] = 8;
        p = with_sections(fixed_delay(6.0), 0.999, 16'h7FFF, -1.0, 16'h8000);
        p.phase_start = 32'h2000_0000;
      end else begin
        source_period[c] = 3 + c % 4;
        p = with_sections(fixed_delay(6.0), -1.0, 16'h8000, 0.999, 16'h7FFF);
        p.phase_start = 32'hE000_0000;
      end
      batch.push_back(make_record(c, 2, p));
    end
    load_batch();
    issue_strobe();
    wait_cycles(600);

    // a coefficient that wraps past +1, a = -1 exactly, and a turning carrier
    for (int c = 0; c < 16; c++) begin
      case (c % 4)
        0: p = with_coefficient(fixed_delay(6.5), -0.5, 16'h0000);
        1: p = with_coefficient(fixed_delay(7.25), 0.9995, 16'h7FFF);
        2: p = with_coefficient(fixed_delay(9.75), -1.0, 16'h8000);
        default: p = with_coefficient(fixed_delay(5.0), 0.5, 16'h1234);
      endcase
      p.phase_start = 32'h1FF0_0000;
      p.phase_rate = 32'h0400_0000 + 32'(c);
      batch.push_back(make_record(c, 3, p));
    end
    load_batch();
    issue_strobe();
    wait_cycles(500);
    check_group(0);
  endtask

  // Queues: fifteen records ahead, then strobes 64 cycles apart

  localparam int QUEUE_DEPTH = 15;

  task automatic run_queues();
    parameters_t p;
    start_run();
    set_sources(SOURCE_RANDOM);
    set_bands(0, 8'b00_10_01_00);
    for (int c = 0; c < SLOTS; c++) begin
      for (int e = 1; e <= QUEUE_DEPTH; e++) begin
        p = with_coefficient(fixed_delay(4.0 + 7.5 * real'(e) + real'(c)), 0.25 - 0.0625 * real'(c), 16'h0010);
        p.phase_rate = 32'h0800_0000 + 32'h0010_0000 * c;
        batch.push_back(make_record(c, e, p));
      end
    end
    // channel 11 has records back to back and its neighbours none, so its next
    // burst starts as soon as the rings have taken the record it switches to
    for (int e = 1; e <= 4; e++) begin
      p = with_coefficient(fixed_delay(9.0 + real'(e)), -0.375, 16'h0000);
      p.phase_start = 32'h3000_0000 * e;
      p.phase_rate = 32'h0100_0000;
      batch.push_back(make_record(11, e, p));
    end
    load_batch();
    set_bands(2, 8'b01_11_11_11);
    set_run(8'h05);
    check_group(0);

    // memory reads and commits to unused slots keep the port busy through the burst
    fork
      begin
        for (int j = 0; j < 6; j++) begin
          write_register(group_address(0, 12'h008), {23'h0, 1'b1, 2'(j % 4), 4'(j + 2), 2'(j % 3)});
          check_register(group_address(0, 12'h000));
          check_register(group_address(0, 12'h004));
          write_register(group_address(0, 12'h008), {24'h0, 2'(j % 4), 4'd0, 2'd1});
        end
      end
      begin
        issue_strobe_now();
        for (int e = 2; e <= QUEUE_DEPTH + 1; e++) begin
          wait_cycles(63);
          issue_strobe_now();
        end
      end
    join
    wait_cycles(STROBE_SETTLE_CYCLES);
    check_group(0);
    check_top();
    wait_cycles(200);

    // the 8-bit epoch count and tags wrap: records for epochs 254 to 258
    set_bands(1, 8'b01_00_10_01);
    set_run(8'h03);
    while (model.epoch != 8'd240) begin
      wait_cycles(63);
      issue_strobe_now();
    end
    for (int e = 254; e <= 258; e++) begin
      batch.push_back(make_record(1, e, with_coefficient(fixed_delay(real'(e - 230)), -0.25, 16'h0000)));
      batch.push_back(make_record(4 + e % 4, e, random_parameters()));
    end
    load_batch();
    check_group(1);
    while (model.epoch != 8'd4) begin
      wait_cycles(63);
      issue_strobe_now();
    end
    wait_cycles(STROBE_SETTLE_CYCLES);
    check_group(0);
    check_group(1);
    check_top();
    wait_cycles(200);
  endtask

  // Registers: map, read-back, rw1c, input errors, misaligned strobe

  task automatic run_registers();
    logic [31:0] rdata;
    start_run();
    set_sources(SOURCE_RANDOM);
    check_all_registers();
    for (int g = 0; g < GROUPS; g++) begin
      write_register(group_address(g, 12'h000), 32'h1111_1111 * (g + 1));
      write_register(group_address(g, 12'h004), ~(32'h0101_0101 * (g + 3)));
      set_bands(g, 8'h1B ^ 8'(g * 37));
    end
    for (int g = 0; g < GROUPS; g++) begin
      check_register(group_address(g, 12'h000));
      check_register(group_address(g, 12'h004));
      check_register(group_address(g, 12'h00C));
      check_register(group_address(g, 12'h014));
    end

    // unused targets and offsets read zero and ignore writes
    write_register(16'h9004, 32'hFFFF_FFFF);
    write_register(16'hF000, 32'hFFFF_FFFF);
    write_register(group_address(2, 12'h020), 32'hFFFF_FFFF);
    write_register(group_address(2, 12'hFFC), 32'hFFFF_FFFF);
    write_register(top_address(12'h010), 32'hFFFF_FFFF);
    check_register(16'h9004);
    check_register(16'hF000);
    check_register(group_address(2, 12'h020));
    check_register(group_address(2, 12'h7F0));
    check_register(top_address(12'h010));
    check_register(top_address(12'h800));
    check_top();

    // read-only registers ignore writes
    write_register(top_address(12'h000), 32'h0);
    write_register(top_address(12'h008), 32'hFF);
    write_register(group_address(4, 12'h014), 32'hFF);
    write_register(group_address(4, 12'h018), 32'hFFFF_FFFF);
    check_register(top_address(12'h000));
    check_register(top_address(12'h008));
    check_register(group_address(4, 12'h014));
    check_group(4);

    // memory read-back and complete flags of slots away from the next epoch
    for (int w = 0; w < 4; w++) begin
      write_register(group_address(4, 12'h000), 32'hC0DE_0000 + w);
      write_register(group_address(4, 12'h004), 32'h0F0F_0000 + w);
      write_register(group_address(4, 12'h008), {24'h0, 2'd1, 4'd9, 2'(w)});
      write_register(group_address(4, 12'h008), {24'h0, 2'd3, 4'd14, 2'(w)});
    end
    write_register(group_address(4, 12'h000), 32'h0);
    write_register(group_address(4, 12'h008), {24'h0, 2'd2, 4'd7, 2'd3});
    check_group(4);
    for (int w = 0; w < 4; w++) begin
      write_register(group_address(4, 12'h008), {23'h0, 1'b1, 2'd1, 4'd9, 2'(w)});
      check_register(group_address(4, 12'h000));
      check_register(group_address(4, 12'h004));
    end
    write_register(group_address(4, 12'h008), {24'h0, 2'd1, 4'd9, 2'd2});
    check_group(4);

    // a read-back leaves the word as it was, whatever RECORD_LO and RECORD_HI hold
    write_register(group_address(4, 12'h000), 32'h5EED_1E55);
    write_register(group_address(4, 12'h004), 32'hA11C_E000);
    repeat (2) begin
      write_register(group_address(4, 12'h008), {23'h0, 1'b1, 2'd1, 4'd9, 2'd1});
      check_register(group_address(4, 12'h000));
      check_register(group_address(4, 12'h004));
    end

    // GROUP_RUN takes effect at the strobe; bands 3 are left out of every sum
    set_bands(0, 8'b11_01_11_00);
    set_bands(1, 8'b00_00_11_10);
    set_run(8'h03);
    for (int c = 0; c < 8; c++) begin
      if (c == 3) batch.push_back(make_record(c, 1, with_coefficient(fixed_delay(10.0), 0.0, 16'h0000)));
      else batch.push_back(make_record(c, 1, random_parameters()));
    end
    load_batch();
    check_top();
    issue_strobe();
    check_top();
    check_group(0);

    // input errors: low lane_valid and wrong slot tags on running channels
    clear_group_status(0);
    clear_group_status(1);
    check_group(0);
    check_group(1);
    add_fault(0, instant_count + 20, 0);
    add_fault(2, instant_count + 21, 0);
    add_fault(6, instant_count + 23, 1);
    add_fault(7, instant_count + 24, 1);
    add_fault(4, instant_count + 24, 0);
    wait_instants(30);
    check_group(0);
    check_group(1);

    // rw1c: a zero leaves a bit set, a one clears only its own bit, read-only bits stay
    write_register(group_address(0, 12'h010), 32'h0000_0000);
    check_group(0);
    write_register(group_address(0, 12'h010), 32'h0000_0010);
    check_group(0);
    issue_strobe();
    check_group(1);
    write_register(group_address(1, 12'h010), 32'h0000_0005);
    check_group(1);
    write_register(group_address(1, 12'h010), 32'hFFFF_FFFF);
    check_group(1);
    clear_group_status(0);
    check_group(0);
    wait_cycles(200);

    // band of a running channel changed while its output is exactly zero: with a = 0
    // and a silent input the sections hold zero, so the write cannot land mid-signal
    source_kind[3] = SOURCE_ZERO;
    wait_instants(140);
    set_bands(0, 8'b10_01_11_00);
    source_kind[3] = SOURCE_RANDOM;
    wait_instants(60);
    check_register(group_address(0, 12'h00C));

    // misaligned strobe: flag set and cleared, band outputs no longer compared
    misaligned_strobe_request = 1;
    wait (misaligned_strobe_request == 0);
    wait_cycles(STROBE_SETTLE_CYCLES);
    check_top();
    write_register(top_address(12'h00C), 32'h0000_FF00);
    check_top();
    write_register(top_address(12'h00C), 32'h0000_0001);
    check_top();

    // a core reset brings the checks back
    pulse_core_reset(40.0);
    wait_core_ready();
    check_top();
    for (int g = 0; g < GROUPS; g++) check_register(group_address(g, 12'h000));
    check_group(4);
    set_run(8'h01);
    batch.push_back(make_record(2, 1, random_parameters()));
    load_batch();
    issue_strobe();
    wait_cycles(300);
    check_group(0);
  endtask

  // Run selection and watchdog

  initial begin : scenario
    real watchdog_ns;
    int seed;
    initialize_sources();
    if ($value$plusargs("test=%s", test_name)) ;
    if ($test$plusargs("trace")) trace = 1;
    if ($value$plusargs("seed=%d", seed)) random_state = 32'(seed) ^ 32'h9E37_79B9;
    watchdog_ns = 250000.0;
    fork
      begin
        #(watchdog_ns);
        fail("watchdog");
        finish_run();
      end
    join_none
    case (test_name)
      "workload": run_workload();
      "resets": run_resets();
      "reset_sweep": run_reset_sweep();
      "epochs": run_epochs();
      "groups": run_groups();
      "delays": run_delays();
      "saturation": run_saturation();
      "queues": run_queues();
      "registers": run_registers();
      "races": run_races();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    wait_cycles(latency + 8);
    finish_run();
  end

endmodule
