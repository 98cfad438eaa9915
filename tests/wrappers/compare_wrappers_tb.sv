// Lockstep comparison of the release 1.0 and release 1.2 memory wrappers
module compare_wrappers_tb;

  // The release 1.0 wrappers are compiled under the names *_release10.
  localparam real PERIOD = 1.25;
  localparam real DRIVE_DELAY = 0.2;
  localparam int MESSAGE_LIMIT = 10;

  int unsigned cycles = 200000;
  int unsigned seed = 1;
  bit          scan_toggled = 1'b0;

  logic clk = 1'b0;
  logic scan_enable = 1'b0;

  // Register file ports
  logic        read_enable = 1'b0;
  logic [6:0]  read_address = '0;
  logic        write_enable = 1'b0;
  logic [6:0]  write_address = '0;
  logic [63:0] write_data = '0;
  wire  [63:0] file_data_before;
  wire  [63:0] file_data_after;

  // Memory ports
  logic        enable = 1'b0;
  logic        write = 1'b0;
  logic [7:0]  address = '0;
  logic [63:0] memory_write_data = '0;
  wire  [63:0] memory_data_before;
  wire  [63:0] memory_data_after;

  dual_port_ram_release10 u_file_before (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (file_data_before),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  dual_port_ram u_file_after (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (file_data_after),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .scan_enable   (scan_enable)
  );

  single_port_ram_release10 u_memory_before (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (memory_write_data),
    .read_data  (memory_data_before)
  );

  single_port_ram u_memory_after (
    .clk         (clk),
    .enable      (enable),
    .write       (write),
    .address     (address),
    .write_data  (memory_write_data),
    .read_data   (memory_data_after),
    .scan_enable (scan_enable)
  );

  always #(PERIOD / 2) clk = ~clk;

  // Random helpers
  function automatic bit chance(int unsigned percent);
    return ($urandom % 100) < percent;
  endfunction

  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  // A phase holds one access duty for a random number of cycles. One in
  // eight phases is idle, for 200 to 4,000 cycles.
  typedef struct {
    int unsigned left;
    int unsigned duty;
  } phase_t;

  function automatic void next_phase(ref phase_t phase);
    int unsigned duties [8] = '{0, 3, 20, 50, 75, 90, 100, 100};
    phase.duty = duties[$urandom % 8];
    phase.left = phase.duty == 0 ? 200 + $urandom % 3800 : 1 + $urandom % 2000;
  endfunction

  function automatic bit step_phase(ref phase_t phase);
    if (phase.left == 0) begin
      next_phase(phase);
    end
    phase.left--;
    return chance(phase.duty);
  endfunction

  // Addresses come from a small hot set half of the time, so that words
  // are written and read again within a few cycles.
  logic [7:0] hot [4];

  function automatic logic [7:0] pick_address();
    if (chance(50)) begin
      return hot[$urandom % 4];
    end
    return 8'($urandom);
  endfunction

  // Stimulus state
  phase_t      read_phase, write_phase, memory_phase, scan_phase, quiet_phase;
  bit          quiet;
  logic [6:0]  last_write_address;
  logic [7:0]  last_memory_write;

  // Coverage of the register file and the memory
  int unsigned file_reads, file_writes, file_collisions, file_write_then_read;
  int unsigned memory_reads, memory_writes, memory_write_then_read;
  int unsigned file_idle, file_idle_longest, memory_idle, memory_idle_longest;
  int unsigned scan_cycles;
  bit          last_cycle_wrote;
  bit          last_memory_wrote;

  task automatic drive_file();
    logic [6:0] next_write, next_read;
    bit do_read, do_write;
    do_write = step_phase(write_phase) && !quiet;
    do_read = step_phase(read_phase) && !quiet;
    next_write = 7'(pick_address());
    case ($urandom % 10)
      0, 1, 2: next_read = next_write;
      3, 4:    next_read = last_write_address;
      default: next_read = 7'(pick_address());
    endcase

    write_enable <= do_write;
    write_address <= next_write;
    write_data <= random_word();
    read_enable <= do_read;
    read_address <= next_read;

    file_writes += do_write;
    file_reads += do_read;
    file_collisions += do_read && do_write && next_read == next_write;
    file_write_then_read += do_read && last_cycle_wrote && next_read == last_write_address;
    file_idle = (do_read || do_write) ? 0 : file_idle + 1;
    if (file_idle > file_idle_longest) file_idle_longest = file_idle;
    last_cycle_wrote = do_write;
    if (do_write) last_write_address = next_write;
  endtask

  task automatic drive_memory();
    logic [7:0] next_address;
    bit do_access, do_write, after_write;
    do_access = step_phase(memory_phase) && !quiet;
    do_write = do_access && chance(50);
    after_write = chance(40);
    next_address = after_write ? last_memory_write : pick_address();

    enable <= do_access;
    write <= do_access ? do_write : chance(50);
    address <= next_address;
    memory_write_data <= random_word();

    memory_writes += do_write;
    memory_reads += do_access && !do_write;
    memory_write_then_read += do_access && !do_write && last_memory_wrote && next_address == last_memory_write;
    memory_idle = do_access ? 0 : memory_idle + 1;
    if (memory_idle > memory_idle_longest) memory_idle_longest = memory_idle;
    last_memory_wrote = do_write;
    if (do_write) last_memory_write = next_address;
  endtask

  // Both memories go quiet together for 1,000 to 4,000 cycles after every
  // 5,000 to 30,000 cycles.
  task automatic step_quiet();
    if (quiet_phase.left == 0) begin
      quiet = !quiet;
      quiet_phase.left = quiet ? 1000 + $urandom % 3000 : 5000 + $urandom % 25000;
    end
    quiet_phase.left--;
  endtask

  // Scan enable stays low, or goes through stretches held high, held low
  // and toggled every few cycles.
  task automatic drive_scan();
    bit scan_level;
    if (!scan_toggled) begin
      return;
    end
    if (scan_phase.left == 0) begin
      scan_phase.duty = $urandom % 3;
      scan_phase.left = 1 + $urandom % 2000;
    end
    scan_phase.left--;
    case (scan_phase.duty)
      0: scan_level = 1'b0;
      1: scan_level = 1'b1;
      default: scan_level = chance(50);
    endcase
    scan_enable <= scan_level;
    scan_cycles += scan_level;
  endtask

  // Comparison at mid-cycle, with four-state values
  int unsigned cycle;
  int unsigned file_differences, memory_differences;
  bit          comparing;

  always @(negedge clk) begin
    if (comparing && file_data_before !== file_data_after) begin
      file_differences++;
      if (file_differences <= MESSAGE_LIMIT) begin
        $error("compare_wrappers: dual_port_ram differs at cycle %0d: release 1.0 %h, release 1.2 %h",
               cycle, file_data_before, file_data_after);
      end
    end
    if (comparing && memory_data_before !== memory_data_after) begin
      memory_differences++;
      if (memory_differences <= MESSAGE_LIMIT) begin
        $error("compare_wrappers: single_port_ram differs at cycle %0d: release 1.0 %h, release 1.2 %h",
               cycle, memory_data_before, memory_data_after);
      end
    end
  end

  // Each kind of stimulus must have occurred, or the run proves little.
  task automatic require(string name, int unsigned count, int unsigned least);
    if (count < least) begin
      $error("compare_wrappers: %s %0d times, fewer than %0d", name, count, least);
    end
  endtask

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("scan_toggled=%d", scan_toggled));
    void'($urandom(seed));
    foreach (hot[index]) hot[index] = 8'($urandom);

    // Known start: every word written through the ports, then one read of
    // each. Comparison waits for the reads because a two-state simulator
    // starts the read registers at random values.
    for (int word = 0; word < 256; word++) begin
      @(posedge clk);
      #(DRIVE_DELAY);
      write_enable <= word < 128;
      write_address <= 7'(word);
      write_data <= random_word();
      enable <= 1'b1;
      write <= 1'b1;
      address <= 8'(word);
      memory_write_data <= random_word();
    end
    @(posedge clk);
    #(DRIVE_DELAY);
    write_enable <= 1'b0;
    read_enable <= 1'b1;
    write <= 1'b0;
    @(posedge clk);
    @(negedge clk);
    comparing = 1'b1;

    // Random lockstep run
    for (cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #(DRIVE_DELAY);
      step_quiet();
      drive_file();
      drive_memory();
      drive_scan();
    end
    @(posedge clk);
    @(negedge clk);
    #(DRIVE_DELAY);

    $display("compare_wrappers: register file %0d reads, %0d writes, %0d same-cycle collisions, %0d reads after a write, longest idle %0d",
             file_reads, file_writes, file_collisions, file_write_then_read, file_idle_longest);
    $display("compare_wrappers: memory %0d reads, %0d writes, %0d reads after a write, longest idle %0d, scan enable high %0d cycles",
             memory_reads, memory_writes, memory_write_then_read, memory_idle_longest, scan_cycles);
    require("register file collision", file_collisions, cycles / 100);
    require("register file read after a write", file_write_then_read, cycles / 100);
    require("memory read after a write", memory_write_then_read, cycles / 100);
    require("register file idle stretch", file_idle_longest, cycles < 40000 ? 100 : 1000);
    require("memory idle stretch", memory_idle_longest, cycles < 40000 ? 100 : 1000);
    if (scan_toggled) begin
      require("scan enable high", scan_cycles, cycles / 10);
    end else if (scan_cycles != 0) begin
      $error("compare_wrappers: scan enable high in a run that holds it low");
    end
    $display("compare_wrappers: scan %s, dual_port_ram %0d cycles, single_port_ram %0d cycles, %0d differences",
             scan_toggled ? "toggled" : "held", cycle, cycle, file_differences + memory_differences);
    $finish;
  end

endmodule
