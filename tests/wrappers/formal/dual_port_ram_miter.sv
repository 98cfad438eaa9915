// Release 1.0 and release 1.2 register file wrappers on shared inputs
module dual_port_ram_miter (
  input logic        clk,
  input logic        read_enable,
  input logic [6:0]  read_address,
  input logic        write_enable,
  input logic [6:0]  write_address,
  input logic [63:0] write_data,
  input logic        scan_enable
);

  logic [63:0] read_data_release10;
  logic [63:0] read_data_release12;

  dual_port_ram_release10 release10 (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data_release10),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  dual_port_ram release12 (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data_release12),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .scan_enable   (scan_enable)
  );

  // A register without an initial value that keeps its value, so the solver
  // picks one probe address for the whole trace.
  logic [6:0] probe;

  always_ff @(posedge clk) begin
    probe <= probe;
  end

  // Reads of the probe word
  logic started = 1'b0;
  logic probe_read = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (read_enable) begin
      probe_read <= read_address == probe;
    end
  end

  // Both macros start with the same contents.
  always_comb begin
    if (!started) begin
      assume (release10.u_macro.memory[probe] == release12.u_macro.memory[probe]);
    end
  end

  // Same word at the probe address, same data after a read of it
  always_comb begin
    assert (release10.u_macro.memory[probe] == release12.u_macro.memory[probe]);
    if (probe_read) begin
      assert (read_data_release10 == read_data_release12);
    end
  end

endmodule
