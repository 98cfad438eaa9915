// The register port holds the host's four-phase access in clk_reg registers
// and passes its request level to clk_core through a three-stage synchronizer.
// The core side captures the access, runs it on the top registers or on one
// group's configuration bus, and answers with a done level that crosses back
// the same way. Both halves of the handshake are reset by the register reset
// alone, which lets a core reset delay an access but never repeat or lose it.
module register_port #(
  parameter int ALLPASS_SECTIONS = 2
) (
  input  logic         clk_reg,
  input  logic         rst_reg_n,
  input  logic         test_mode,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         clk_core,
  input  logic         core_logic_n,
  input  logic         groups_ready,
  output logic [7:0]   cfg_req,
  output logic         cfg_write,
  output logic [7:0]   cfg_addr,
  output logic [31:0]  cfg_wdata,
  input  logic [7:0]   cfg_ack,
  input  logic [255:0] cfg_rdata,

  output logic [7:0]   group_run,
  input  logic [7:0]   epoch,
  input  logic         misaligned,
  output logic         misaligned_clear,
  input  logic [7:0]   running
);

  localparam logic [31:0] ID_VALUE = {24'h50454D, 4'(ALLPASS_SECTIONS), 4'h1};

  // Resets
  logic reg_reset_n;
  logic reg_logic_n;
  logic handshake_logic_n;
  logic core_ready_reg;

  reset_synchronizer u_reg_reset (
    .clk           (clk_reg),
    .reset_in_n    (rst_reg_n),
    .test_mode     (test_mode),
    .reset_n       (reg_reset_n),
    .reset_logic_n (reg_logic_n)
  );

  // Core half of the handshake, reset by the register reset
  reset_synchronizer u_reg_reset_core (
    .clk           (clk_core),
    .reset_in_n    (rst_reg_n),
    .test_mode     (test_mode),
    .reset_n       (),
    .reset_logic_n (handshake_logic_n)
  );

  // Core reset seen on the register side, both edges synchronous
  synchronizer u_core_ready_sync (
    .clk      (clk_reg),
    .data_in  (core_logic_n),
    .data_out (core_ready_reg)
  );

  // Register side
  logic        pending;
  logic        ack_held;
  logic        done_seen;
  logic        accept;
  logic        hold_write;
  logic [13:0] hold_addr;
  logic [31:0] hold_wdata;
  logic [31:0] core_rdata;
  logic [31:0] read_data;
  logic        core_done;

  synchronizer u_done_sync (
    .clk      (clk_reg),
    .data_in  (core_done),
    .data_out (done_seen)
  );

  // A new access waits until the core side has dropped done of the last one.
  assign accept = reg_req & ~pending & ~ack_held & ~done_seen;

  always_ff @(posedge clk_reg) begin
    if (!reg_logic_n) begin
      pending <= 1'b0;
      ack_held <= 1'b0;
    end else begin
      if (accept) begin
        pending <= 1'b1;
      end else if (done_seen) begin
        pending <= 1'b0;
      end
      if (pending && done_seen) begin
        ack_held <= 1'b1;
      end else if (!reg_req) begin
        ack_held <= 1'b0;
      end
    end
  end

  // access held for the core side
  always_ff @(posedge clk_reg) begin
    if (accept) begin
      hold_write <= reg_write;
      hold_addr <= reg_addr[15:2];
      hold_wdata <= reg_wdata;
    end
  end

  // read data, stable since done rose
  always_ff @(posedge clk_reg) begin
    if (pending && done_seen) begin
      read_data <= core_rdata;
    end
  end

  // The register reset drops the acknowledge at once. The core reset masks it
  // only through its clk_reg synchronizer and never moves it off clk_reg timing.
  assign reg_ack = ack_held & core_ready_reg & reg_reset_n;
  assign reg_rdata = read_data & {32{reg_ack}};

  // Core side
  logic        request_seen;
  logic        start;
  logic        captured;
  logic [7:0]  group_request;
  logic        group_pending;
  logic        core_ready;
  logic        access_write;
  logic [3:0]  access_target;
  logic [9:0]  access_offset;
  logic        group_access;
  logic        group_ack;
  logic [31:0] group_rdata;
  logic        local_finish;
  logic        group_finish;
  logic        group_abort;
  logic        finish;
  logic        top_select;
  logic        local_write;
  logic [31:0] local_rdata;

  synchronizer u_request_sync (
    .clk      (clk_core),
    .data_in  (pending),
    .data_out (request_seen)
  );

  assign group_pending = |group_request;
  assign core_ready = core_logic_n & groups_ready;
  assign start = request_seen & ~core_done & ~captured & ~group_pending & core_ready;

  // The access is captured under the synchronized request and decoded one
  // cycle later, so no clk_reg register reaches core control through logic.
  always_ff @(posedge clk_core) begin
    if (start) begin
      access_write <= hold_write;
      access_target <= hold_addr[13:10];
      access_offset <= hold_addr[9:0];
      cfg_wdata <= hold_wdata;
    end
  end

  assign group_access = ~access_target[3] & (access_offset[9:6] == 4'd0);
  assign top_select = (access_target == 4'd8) & (access_offset[9:2] == 8'd0);
  assign cfg_write = access_write;
  assign cfg_addr = {access_offset[5:0], 2'b00};
  assign group_ack = |(cfg_ack & group_request);
  assign group_rdata = cfg_rdata[32*access_target[2:0] +: 32];

  // Top registers and unused addresses answer in the cycle after capture, or
  // start again once the core is out of reset. A group access ends with its
  // acknowledge. Without one by the cycle in which the group's reset lands, it
  // is dropped and runs again after the reset. An acknowledge in that same
  // cycle still counts, because the group executed the access before its reset.
  assign local_finish = captured & ~group_access & core_logic_n;
  assign group_finish = group_pending & group_ack;
  assign group_abort = group_pending & ~groups_ready;
  assign finish = local_finish | group_finish;

  always_ff @(posedge clk_core) begin
    if (!handshake_logic_n) begin
      captured <= 1'b0;
      group_request <= 8'd0;
      core_done <= 1'b0;
    end else begin
      captured <= start;
      if (captured && group_access) begin
        group_request <= 8'd1 << access_target[2:0];
      end else if (group_finish || group_abort) begin
        group_request <= 8'd0;
      end
      if (finish) begin
        core_done <= 1'b1;
      end else if (!request_seen) begin
        core_done <= 1'b0;
      end
    end
  end

  // Forwarding stops on the registered core reset, one cycle before the
  // groups are reset. The raw synchronizer output would reach the groups'
  // request flops at any phase. A register reset clears the request
  // synchronously instead, because the groups keep running through it.
  assign cfg_req = group_request & {8{core_logic_n}};

  always_ff @(posedge clk_core) begin
    if (finish) begin
      core_rdata <= access_write ? 32'd0 : (group_access ? group_rdata : local_rdata);
    end
  end

  // Top registers
  assign local_write = local_finish & access_write & top_select;
  assign misaligned_clear = local_write & (access_offset[1:0] == 2'd3) & cfg_wdata[0];

  always_ff @(posedge clk_core) begin
    if (!core_logic_n) begin
      group_run <= 8'd0;
    end else if (local_write && access_offset[1:0] == 2'd1) begin
      group_run <= cfg_wdata[7:0];
    end
  end

  always_comb begin
    local_rdata = 32'd0;
    if (top_select) begin
      case (access_offset[1:0])
        2'd0: local_rdata = ID_VALUE;
        2'd1: local_rdata = {24'd0, group_run};
        2'd2: local_rdata = {24'd0, epoch};
        default: local_rdata = {16'd0, running, 7'd0, misaligned};
      endcase
    end
  end

endmodule
