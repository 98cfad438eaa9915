// Configuration bus slave, status registers and the group's run state.
// Register accesses are answered in the cycle after the request. A write to
// RECORD_CTRL becomes a request to the record memory and is answered after
// the memory has executed it. The run bit is applied at the strobe: the
// datapath clock gate opens as soon as cfg_run is set, a stopping group drains
// the samples it has taken before its datapath enters reset, and the gate
// closes eight cycles after that.
module group_config #(
  parameter int SECTIONS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic        cfg_run,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        in_epoch,
  output logic        run_m1,
  output logic        clear,
  output logic        datapath_clk,
  input  logic        sample_error,
  input  logic [3:0]  staged,
  input  logic [3:0]  live_channels,
  input  logic [7:0]  epoch,
  input  logic [63:0] complete,
  output logic        mem_request,
  output logic        mem_read,
  output logic [7:0]  mem_address,
  output logic [63:0] mem_write_data,
  input  logic        mem_grant,
  input  logic [63:0] mem_read_data,
  output logic [7:0]  channel_band
);

  localparam logic [5:0] RECORD_LO = 6'h00;
  localparam logic [5:0] RECORD_HI = 6'h01;
  localparam logic [5:0] RECORD_CTRL = 6'h02;
  localparam logic [5:0] CHANNEL_BAND = 6'h03;
  localparam logic [5:0] STATUS = 6'h04;
  localparam logic [5:0] EPOCH = 6'h05;
  localparam logic [5:0] COMPLETE_LO = 6'h06;
  localparam logic [5:0] COMPLETE_HI = 6'h07;

  // run state
  // The input register stops taking samples at the strobe that stops the
  // group. Its last sample reaches the output register DRAIN_CYCLES later, so
  // clear rises in the cycle after that and the gate stays open for GATE_HOLD
  // more edges to let the reset land.
  localparam int DRAIN_CYCLES = 14 + 4 * SECTIONS;
  localparam int GATE_HOLD = 8;
  localparam int STOP_CYCLES = DRAIN_CYCLES + GATE_HOLD;

  logic       running;
  logic       stopping;
  logic [5:0] stop_count;
  logic       gate_enable;

  assign run_m1 = rst_n && (in_epoch ? cfg_run : running);
  assign stopping = in_epoch && running && !cfg_run;
  assign gate_enable = cfg_run || running || (stop_count != 6'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      clear <= 1'b1;
      stop_count <= 6'(GATE_HOLD);
    end else begin
      running <= run_m1;
      if (stopping) begin
        stop_count <= 6'(STOP_CYCLES);
      end else if (stop_count != 6'd0) begin
        stop_count <= stop_count - 6'd1;
      end
      if (run_m1) begin
        clear <= 1'b0;
      end else if (stop_count == 6'(GATE_HOLD + 1)) begin
        clear <= 1'b1;
      end
    end
  end

  clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .scan_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // request decode
  // A request is taken once and then ignored until cfg_req falls.
  logic       request_taken;
  logic       accept;
  logic [5:0] offset;
  logic       record_access;
  logic       register_access;

  assign accept = cfg_req && !request_taken;
  assign offset = cfg_addr[7:2];
  assign record_access = accept && cfg_write && (offset == RECORD_CTRL);
  assign register_access = accept && !record_access;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_taken <= 1'b0;
    end else if (!cfg_req) begin
      request_taken <= 1'b0;
    end else if (accept) begin
      request_taken <= 1'b1;
    end
  end

  // record memory access
  logic grant_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_request <= 1'b0;
      grant_read <= 1'b0;
    end else begin
      if (record_access) begin
        mem_request <= 1'b1;
      end else if (mem_grant) begin
        mem_request <= 1'b0;
      end
      grant_read <= mem_grant && mem_read;
    end
  end

  always_ff @(posedge clk) begin
    if (record_access) begin
      mem_read <= cfg_wdata[8];
      mem_address <= cfg_wdata[7:0];
    end
  end

  // registers
  logic [31:0] record_low;
  logic [31:0] record_high;
  logic [3:0]  underflow;
  logic        input_error;
  logic        register_write;

  assign register_write = register_access && cfg_write;
  assign mem_write_data = {record_high, record_low};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_low <= 32'd0;
      record_high <= 32'd0;
      channel_band <= 8'd0;
    end else begin
      if (grant_read) begin
        record_low <= mem_read_data[31:0];
        record_high <= mem_read_data[63:32];
      end else if (register_write && (offset == RECORD_LO)) begin
        record_low <= cfg_wdata;
      end else if (register_write && (offset == RECORD_HI)) begin
        record_high <= cfg_wdata;
      end
      if (register_write && (offset == CHANNEL_BAND)) begin
        channel_band <= cfg_wdata[7:0];
      end
    end
  end

  // status flags, a new event wins over a clear in the same cycle
  logic [3:0] underflow_clear;
  logic       input_error_clear;
  logic [3:0] underflow_set;

  assign underflow_clear = (register_write && (offset == STATUS)) ? cfg_wdata[3:0] : 4'd0;
  assign input_error_clear = register_write && (offset == STATUS) && cfg_wdata[4];
  assign underflow_set = (in_epoch && cfg_run) ? ~staged : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      underflow <= 4'd0;
      input_error <= 1'b0;
    end else begin
      underflow <= (underflow & ~underflow_clear) | underflow_set;
      input_error <= (input_error && !input_error_clear) || sample_error;
    end
  end

  // read data and acknowledge
  logic [31:0] read_value;

  always_comb begin
    case (offset)
      RECORD_LO:    read_value = record_low;
      RECORD_HI:    read_value = record_high;
      CHANNEL_BAND: read_value = {24'd0, channel_band};
      STATUS:       read_value = {19'd0, running, live_channels, 3'd0, input_error, underflow};
      EPOCH:        read_value = {24'd0, epoch};
      COMPLETE_LO:  read_value = complete[31:0];
      COMPLETE_HI:  read_value = complete[63:32];
      default:      read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= register_access || (mem_grant && !mem_read) || grant_read;
    end
  end

  always_ff @(posedge clk) begin
    cfg_rdata <= (register_access && !cfg_write) ? read_value : 32'd0;
  end

endmodule
