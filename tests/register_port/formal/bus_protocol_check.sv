// Configuration bus of the register port, stable for a request
module bus_protocol_check (
  input logic         clk_reg,
  input logic         rst_reg_n,
  input logic         test_mode,
  input logic         reg_req,
  input logic         reg_write,
  input logic [15:0]  reg_addr,
  input logic [31:0]  reg_wdata,
  input logic         clk_core,
  input logic         core_logic_n,
  input logic         groups_ready,
  input logic [7:0]   cfg_ack,
  input logic [255:0] cfg_rdata,
  input logic [7:0]   epoch,
  input logic         misaligned,
  input logic [7:0]   running,
  input logic [2:0]   saturated
);

  logic [7:0] cfg_req;
  logic       cfg_write;
  logic [7:0] cfg_addr;

  register_port u_port (
    .clk_reg          (clk_reg),
    .rst_reg_n        (rst_reg_n),
    .test_mode        (test_mode),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (),
    .reg_rdata        (),
    .clk_core         (clk_core),
    .core_logic_n     (core_logic_n),
    .groups_ready     (groups_ready),
    .cfg_req          (cfg_req),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .group_run        (),
    .epoch            (epoch),
    .misaligned       (misaligned),
    .misaligned_clear (),
    .running          (running),
    .saturated        (saturated),
    .saturated_clear  ()
  );

  // Power-up reset, held for the first two edges of each clock
  logic [1:0] reg_edges = 2'd0;
  logic [1:0] core_edges = 2'd0;

  always_ff @(posedge clk_reg) begin
    if (reg_edges != 2'd2) begin
      reg_edges <= reg_edges + 2'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_edges != 2'd2) begin
      core_edges <= core_edges + 2'd1;
    end
  end

  always_comb begin
    if (reg_edges != 2'd2 || core_edges != 2'd2) begin
      assume (!rst_reg_n);
    end
    if (core_edges != 2'd2) begin
      assume (!core_logic_n);
    end
  end

  // Bus of the previous clk_core cycle
  logic       past_valid = 1'b0;
  logic       past_write;
  logic [5:0] past_offset;

  always_ff @(posedge clk_core) begin
    past_valid <= 1'b1;
    past_write <= cfg_write;
    past_offset <= cfg_addr[7:2];
  end

  always_comb begin
    if (past_valid && cfg_req != 8'd0) begin
      bus_stable: assert (cfg_write == past_write && cfg_addr[7:2] == past_offset);
    end
    // The check of cfg_req alone does not close the induction. It can start
    // in an unreachable state with a request on a changed bus that
    // core_logic_n keeps off cfg_req for any number of steps. The same check
    // on the request register rules that state out.
    if (past_valid && u_port.group_request != 8'd0) begin
      request_stable: assert (cfg_write == past_write && cfg_addr[7:2] == past_offset);
    end
  end

endmodule
