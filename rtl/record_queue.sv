// Record memory, complete flags, prefetch and per-channel staging registers.
// For every channel with nothing staged, the prefetch reads the four words of
// the record slot of the next epoch as soon as that slot is complete, and
// stages the record if its tag names that epoch. A staged record is taken at
// the strobe and held until the last parameter ring has loaded it. Register
// accesses to the memory wait for at most one prefetch burst.
module record_queue #(
  parameter int SECTIONS = 2
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           in_epoch,
  input  logic                           mem_request,
  input  logic                           mem_read,
  input  logic [7:0]                     mem_address,
  input  logic [63:0]                    mem_write_data,
  output logic                           mem_grant,
  output logic [63:0]                    mem_read_data,
  output logic [7:0]                     epoch,
  output logic [63:0]                    complete,
  output logic [3:0]                     staged,
  output logic [4*(144+32*SECTIONS)-1:0] staged_record
);

  localparam int RECORD_BITS = 144 + 32 * SECTIONS;
  localparam int WORDS = (SECTIONS > 1) ? 4 : 3;
  localparam int LAST_BITS = 32 * (SECTIONS - 1);
  // The last ring to load a record is the phase ring of slot 3, in cycle
  // 12+4N after the strobe.
  localparam int RELEASE_DELAY = 12 + 4 * SECTIONS;

  // epoch counter
  logic [7:0] epoch_next;
  logic [7:0] epoch_expected;
  logic [3:0] slot_next;

  assign epoch_next = epoch + {7'd0, in_epoch};
  assign epoch_expected = epoch_next + 8'd1;
  assign slot_next = epoch[3:0] + 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch <= 8'd0;
    end else begin
      epoch <= epoch_next;
    end
  end

  // prefetch candidates, lowest channel first
  logic [3:0] full;
  logic [3:0] held;
  logic [3:0] candidate;
  logic       candidate_any;
  logic [1:0] candidate_channel;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      candidate[c] = !full[c] && complete[{c[1:0], slot_next}];
    end
  end

  assign candidate_any = candidate != 4'd0;

  always_comb begin
    if (candidate[0]) begin
      candidate_channel = 2'd0;
    end else if (candidate[1]) begin
      candidate_channel = 2'd1;
    end else if (candidate[2]) begin
      candidate_channel = 2'd2;
    end else begin
      candidate_channel = 2'd3;
    end
  end

  // memory arbitration
  // A burst starts in a free cycle unless a register access has already
  // waited for one, so that access goes first. A register access is granted
  // only out of reset. The top runs an access again when the group's reset
  // lands before its acknowledge, so a grant at a reset edge would execute it
  // twice.
  logic       burst_active;
  logic [1:0] burst_channel;
  logic [3:0] burst_slot;
  logic [1:0] burst_word;
  logic       request_waited;
  logic       burst_start;

  assign burst_start = !burst_active && candidate_any && !(mem_request && request_waited);
  assign mem_grant = rst_n && !burst_active && mem_request && !burst_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_active <= 1'b0;
      burst_word <= 2'd0;
      request_waited <= 1'b0;
    end else begin
      if (burst_start) begin
        burst_active <= 1'b1;
        burst_word <= 2'd1;
      end else if (burst_active) begin
        burst_active <= burst_word != 2'd3;
        burst_word <= burst_word + 2'd1;
      end
      if (mem_grant) begin
        request_waited <= 1'b0;
      end else if (mem_request && burst_active) begin
        request_waited <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (burst_start) begin
      burst_channel <= candidate_channel;
      burst_slot <= slot_next;
    end
  end

  // memory
  logic        memory_enable;
  logic        memory_write;
  logic [7:0]  memory_address;
  logic [63:0] memory_data;

  assign memory_enable = burst_start || burst_active || mem_grant;
  assign memory_write = mem_grant && !mem_read;

  always_comb begin
    if (mem_grant) begin
      memory_address = mem_address;
    end else if (burst_start) begin
      memory_address = {candidate_channel, slot_next, 2'd0};
    end else begin
      memory_address = {burst_channel, burst_slot, burst_word};
    end
  end

  single_port_ram u_memory (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (mem_write_data),
    .read_data  (memory_data)
  );

  assign mem_read_data = memory_data;

  // complete flags
  // A flag is cleared by the first read of its burst and set or cleared by a
  // commit of its slot.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete <= 64'd0;
    end else if (burst_start) begin
      complete[{candidate_channel, slot_next}] <= 1'b0;
    end else if (mem_grant && !mem_read) begin
      complete[mem_address[7:2]] <= mem_address[1:0] == 2'd3;
    end
  end

  // read data returns one cycle after each burst read
  logic       load_valid;
  logic [1:0] load_channel;
  logic [1:0] load_word;
  logic [7:0] load_tag;
  logic       load_done;
  logic [3:0] fill;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= burst_start || burst_active;
    end
  end

  always_ff @(posedge clk) begin
    if (burst_start) begin
      load_channel <= candidate_channel;
      load_word <= 2'd0;
    end else begin
      load_channel <= burst_channel;
      load_word <= burst_word;
    end
  end

  always_ff @(posedge clk) begin
    if (load_valid && (load_word == 2'd0)) begin
      load_tag <= memory_data[55:48];
    end
  end

  // The tag is checked against the epoch after this cycle's strobe, so a
  // record whose epoch started during its own burst is dropped.
  assign load_done = load_valid && (load_word == 2'd3);

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      fill[c] = load_done && (load_channel == c[1:0]) && (load_tag == epoch_expected);
    end
  end

  // staging registers, one clock gate per channel and word
  for (genvar c = 0; c < 4; c++) begin : g_channel
    logic [WORDS-1:0] stage_clock;
    logic [47:0]      stage_word0;
    logic [63:0]      stage_word1;
    logic [63:0]      stage_word2;

    for (genvar w = 0; w < WORDS; w++) begin : g_word
      logic load_enable;

      assign load_enable = load_valid && (load_channel == c) && (load_word == w);

      clock_gate u_gate (
        .clk         (clk),
        .enable      (load_enable),
        .scan_enable (scan_en),
        .gated_clk   (stage_clock[w])
      );
    end

    always_ff @(posedge stage_clock[0]) begin
      stage_word0 <= memory_data[47:0];
    end

    always_ff @(posedge stage_clock[1]) begin
      stage_word1 <= memory_data;
    end

    always_ff @(posedge stage_clock[2]) begin
      stage_word2 <= memory_data;
    end

    if (SECTIONS > 1) begin : g_last
      logic [LAST_BITS-1:0] stage_word3;

      always_ff @(posedge stage_clock[3]) begin
        stage_word3 <= memory_data[LAST_BITS-1:0];
      end

      assign staged_record[c*RECORD_BITS +: RECORD_BITS] = {stage_word3, stage_word2, stage_word1, stage_word0};
    end else begin : g_short
      assign staged_record[c*RECORD_BITS +: RECORD_BITS] = {stage_word2, stage_word1, stage_word0};
    end
  end

  // staging state
  logic [4:0] release_count;
  logic       release_now;
  logic [3:0] full_kept;

  assign release_now = release_count == 5'd1;
  assign full_kept = release_now ? (full & ~held) : full;
  assign staged = full & ~held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= 4'd0;
      held <= 4'd0;
      release_count <= 5'd0;
    end else begin
      full <= full_kept | fill;
      if (in_epoch) begin
        held <= full_kept;
        release_count <= 5'(RELEASE_DELAY);
      end else begin
        if (release_now) begin
          held <= 4'd0;
        end
        if (release_count != 5'd0) begin
          release_count <= release_count - 5'd1;
        end
      end
    end
  end

endmodule
