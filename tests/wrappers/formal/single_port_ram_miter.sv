// Release 1.0 and release 1.2 record memory wrappers on shared inputs
module single_port_ram_miter (
  input logic        clk,
  input logic        enable,
  input logic        write,
  input logic [7:0]  address,
  input logic [63:0] write_data,
  input logic        scan_enable
);

  logic [63:0] read_data_release10;
  logic [63:0] read_data_release12;

  single_port_ram_release10 release10 (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data_release10)
  );

  single_port_ram release12 (
    .clk         (clk),
    .enable      (enable),
    .write       (write),
    .address     (address),
    .write_data  (write_data),
    .read_data   (read_data_release12),
    .scan_enable (scan_enable)
  );

  // A register without an initial value that keeps its value, so the solver
  // picks one probe address for the whole trace.
  logic [7:0] probe;

  always_ff @(posedge clk) begin
    probe <= probe;
  end

  // Accesses of the probe word
  logic started = 1'b0;
  logic probe_read = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (enable) begin
      probe_read <= address == probe;
    end
  end

  // Both macros start with the same contents.
  always_comb begin
    if (!started) begin
      assume (release10.u_macro.memory[probe] == release12.u_macro.memory[probe]);
    end
  end

  // Same word at the probe address, same data after an access to it
  always_comb begin
    assert (release10.u_macro.memory[probe] == release12.u_macro.memory[probe]);
    if (probe_read) begin
      assert (read_data_release10 == read_data_release12);
    end
  end

endmodule
