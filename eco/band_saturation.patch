diff -ruN a/model/propagation_model.sv b/model/propagation_model.sv
--- a/model/propagation_model.sv
+++ b/model/propagation_model.sv
@@ -143,6 +143,10 @@
     return sat18(sum >>> 2);
   endfunction
 
+  function automatic bit band_clips(longint sum);
+    return longint'(band_scale(sum)) != (sum >>> 2);
+  endfunction
+
   // Record words
 
   function automatic logic [7:0] record_tag(logic [63:0] word0);
@@ -174,6 +178,14 @@
     longint last_strobe_cycle;
     bit band_started;
 
+    // Band saturation flags as software reads them. A flag whose state depends
+    // on where an access fell against a saturated instant is unknown until the
+    // next saturated instant or a clear decides it.
+    bit band_saturated [BANDS];
+    bit band_saturated_known [BANDS];
+    longint band_set_cycle [BANDS];
+    longint band_clip_cycle [BANDS];
+
     // groups
     bit running [GROUPS];
     longint sample_count [GROUPS];
@@ -214,6 +226,9 @@
     int output_q [CHANNELS];
     int band_i [BANDS];
     int band_q [BANDS];
+    longint band_sum_i [BANDS];
+    longint band_sum_q [BANDS];
+    logic [BANDS-1:0] band_clipped;
     longint instants;
     longint instant_number;
     longint instant_cycle;
@@ -234,6 +249,12 @@
       strobe_seen = 0;
       last_strobe_cycle = 0;
       band_started = 0;
+      for (int b = 0; b < BANDS; b++) begin
+        band_saturated[b] = 0;
+        band_saturated_known[b] = 1;
+        band_set_cycle[b] = -1;
+        band_clip_cycle[b] = -1;
+      end
       instants = 0;
       instant_number = 0;
       instant_cycle = 0;
@@ -283,7 +304,10 @@
       for (int b = 0; b < BANDS; b++) begin
         band_i[b] = 0;
         band_q[b] = 0;
+        band_sum_i[b] = 0;
+        band_sum_q[b] = 0;
       end
+      band_clipped = '0;
     endfunction
 
     // Record queue
@@ -481,6 +505,9 @@
       for (int b = 0; b < BANDS; b++) begin
         band_i[b] = band_scale(sum_i[b]);
         band_q[b] = band_scale(sum_q[b]);
+        band_sum_i[b] = sum_i[b];
+        band_sum_q[b] = sum_q[b];
+        band_clipped[b] = band_clips(sum_i[b]) | band_clips(sum_q[b]);
       end
       instant_number = instants;
       instant_cycle = cycle;
@@ -497,9 +524,53 @@
       return word;
     endfunction
 
-    // Register port, at the execution of an access
+    // Band flags
 
-    function void register_write(logic [15:0] address, logic [31:0] data);
+    // An instant with band_valid high is at the east pins in the given cycle
+    function void band_output(longint cycle, logic [BANDS-1:0] clipped);
+      for (int b = 0; b < BANDS; b++) begin
+        if (clipped[b]) begin
+          if (!band_saturated[b] || !band_saturated_known[b]) band_set_cycle[b] = cycle;
+          band_saturated[b] = 1;
+          band_saturated_known[b] = 1;
+          band_clip_cycle[b] = cycle;
+        end
+      end
+    endfunction
+
+    // The outputs can no longer be predicted, so neither can the flags
+    function void band_flags_unknown();
+      for (int b = 0; b < BANDS; b++) band_saturated_known[b] = 0;
+    endfunction
+
+    function logic [BANDS-1:0] band_flags();
+      logic [BANDS-1:0] flags;
+      for (int b = 0; b < BANDS; b++) flags[b] = band_saturated[b];
+      return flags;
+    endfunction
+
+    // Register port. Each access was executed in one cycle from first to last.
+
+    function void clear_band_flags(logic [BANDS-1:0] bits, longint first, longint last);
+      for (int b = 0; b < BANDS; b++) begin
+        if (bits[b]) begin
+          if (band_clip_cycle[b] < first) begin
+            band_saturated[b] = 0;
+            band_saturated_known[b] = 1;
+          end else if (band_clip_cycle[b] >= last) begin
+            // set in or after the cycle of the clear, and a set wins
+            band_saturated[b] = 1;
+            band_saturated_known[b] = 1;
+            band_set_cycle[b] = band_clip_cycle[b];
+          end else begin
+            band_saturated[b] = 0;
+            band_saturated_known[b] = 0;
+          end
+        end
+      end
+    endfunction
+
+    function void register_write(logic [15:0] address, logic [31:0] data, longint first, longint last);
       int target;
       logic [11:0] offset;
       int g;
@@ -512,7 +583,10 @@
       if (target == 8) begin
         case (offset)
           12'h004: group_run = data[7:0];
-          12'h00C: if (data[0]) strobe_misaligned = 0;
+          12'h00C: begin
+            if (data[0]) strobe_misaligned = 0;
+            clear_band_flags(data[18:16], first, last);
+          end
           default: ;
         endcase
       end else if (target < 8) begin
@@ -544,7 +618,8 @@
       end
     endfunction
 
-    function void register_read(logic [15:0] address, output logic [31:0] value, output logic [31:0] mask);
+    function void register_read(logic [15:0] address, longint first, longint last, output logic [31:0] value,
+                                output logic [31:0] mask);
       int target;
       logic [11:0] offset;
       int g;
@@ -557,10 +632,18 @@
       for (int j = 0; j < GROUPS; j++) running_bits[j] = running[j];
       if (target == 8) begin
         case (offset)
-          12'h000: value = {24'h50454D, 4'(sections), 4'h1};
+          12'h000: value = {24'h50454D, 4'(sections), 4'h2};
           12'h004: value = {24'h0, group_run};
           12'h008: value = {24'h0, epoch};
-          12'h00C: value = {16'h0, running_bits, 7'h0, strobe_misaligned};
+          12'h00C: begin
+            value = {16'h0, running_bits, 7'h0, strobe_misaligned};
+            // a flag set in the cycles the read may have executed in reads either way
+            for (int b = 0; b < BANDS; b++) begin
+              if (!band_saturated_known[b]) mask[16 + b] = 1'b0;
+              else if (band_saturated[b] && band_set_cycle[b] < first) value[16 + b] = 1'b1;
+              else if (band_saturated[b] && band_set_cycle[b] < last) mask[16 + b] = 1'b0;
+            end
+          end
           default: ;
         endcase
       end else if (target < 8) begin
diff -ruN a/rtl/band_combiner.sv b/rtl/band_combiner.sv
--- a/rtl/band_combiner.sv
+++ b/rtl/band_combiner.sv
@@ -4,7 +4,8 @@
 // masked samples go through a three-level adder tree per band and component and
 // are accumulated over the four slots of an instant, framed by the hub's slot
 // counter. The instant sum is scaled by a quarter, saturated to 18 bits and
-// registered at the east pins.
+// registered at the east pins. A sticky flag per band records a saturated
+// instant that left the pins with band_valid high.
 module band_combiner #(
   parameter int ALLPASS_SECTIONS = 2
 ) (
@@ -16,7 +17,9 @@
   input  logic [7:0]   group_valid,
   input  logic [15:0]  group_band,
   input  logic [255:0] group_sample,
+  input  logic [2:0]   saturated_clear,
   output logic [7:0]   running,
+  output logic [2:0]   saturated,
   output logic [2:0]   band_valid,
   output logic [107:0] band_sample
 );
@@ -146,13 +149,17 @@
   // Scaling and saturation, east stage
   logic signed [18:0] scaled [3][2];
   logic [107:0]       limited;
+  logic [2:0]         clipped;
   logic [107:0]       east_sample;
+  logic [2:0]         east_clipped;
   logic               east_valid;
 
   always_comb begin
+    clipped = 3'd0;
     for (int b = 0; b < 3; b++) begin
       for (int c = 0; c < 2; c++) begin
         scaled[b][c] = accumulator[b][c][20:2];
+        clipped[b] = clipped[b] | (scaled[b][c][18] != scaled[b][c][17]);
         if (scaled[b][c][18] != scaled[b][c][17]) begin
           limited[36*b+18*c +: 18] = scaled[b][c][18] ? 18'h20000 : 18'h1FFFF;
         end else begin
@@ -166,6 +173,7 @@
   always_ff @(posedge clk) begin
     if (complete) begin
       east_sample <= limited;
+      east_clipped <= clipped;
     end
   end
 
@@ -193,6 +201,17 @@
     end
   end
 
+  // Saturation flags. The east stage still holds the instant in the cycle it
+  // is at the pins, so the flag is set at the end of that cycle. A set wins
+  // over a clear in the same cycle.
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      saturated <= 3'd0;
+    end else begin
+      saturated <= (saturated & ~saturated_clear) | ({3{output_valid}} & east_clipped);
+    end
+  end
+
   // Outputs stop in the cycle the core reset pin falls.
   assign band_valid = {3{output_valid & core_reset_n}};
   assign band_sample = output_sample & {108{core_reset_n}};
diff -ruN a/rtl/propagation_emulator.sv b/rtl/propagation_emulator.sv
--- a/rtl/propagation_emulator.sv
+++ b/rtl/propagation_emulator.sv
@@ -96,6 +96,8 @@
   logic [255:0] cfg_rdata;
   logic [7:0]   group_run;
   logic [7:0]   running;
+  logic [2:0]   saturated;
+  logic [2:0]   saturated_clear;
 
   register_port #(
     .ALLPASS_SECTIONS (ALLPASS_SECTIONS)
@@ -122,7 +124,9 @@
     .epoch            (epoch),
     .misaligned       (misaligned),
     .misaligned_clear (misaligned_clear),
-    .running          (running)
+    .running          (running),
+    .saturated        (saturated),
+    .saturated_clear  (saturated_clear)
   );
 
   // Channel groups. Chains 2g and 2g+1 run through group g.
@@ -313,17 +317,19 @@
   band_combiner #(
     .ALLPASS_SECTIONS (ALLPASS_SECTIONS)
   ) u_band_combiner (
-    .clk          (clk_core),
-    .reset_n      (strobe_reset_n),
-    .core_reset_n (core_reset_n),
-    .strobe       (strobe_apply),
-    .group_run    (group_run),
-    .group_valid  (out_valid),
-    .group_band   (out_band),
-    .group_sample (out_sample),
-    .running      (running),
-    .band_valid   (band_valid),
-    .band_sample  (band_sample)
+    .clk             (clk_core),
+    .reset_n         (strobe_reset_n),
+    .core_reset_n    (core_reset_n),
+    .strobe          (strobe_apply),
+    .group_run       (group_run),
+    .group_valid     (out_valid),
+    .group_band      (out_band),
+    .group_sample    (out_sample),
+    .saturated_clear (saturated_clear),
+    .running         (running),
+    .saturated       (saturated),
+    .band_valid      (band_valid),
+    .band_sample     (band_sample)
   );
 
 endmodule
diff -ruN a/rtl/register_port.sv b/rtl/register_port.sv
--- a/rtl/register_port.sv
+++ b/rtl/register_port.sv
@@ -31,10 +31,12 @@
   input  logic [7:0]   epoch,
   input  logic         misaligned,
   output logic         misaligned_clear,
-  input  logic [7:0]   running
+  input  logic [7:0]   running,
+  input  logic [2:0]   saturated,
+  output logic [2:0]   saturated_clear
 );
 
-  localparam logic [31:0] ID_VALUE = {24'h50454D, 4'(ALLPASS_SECTIONS), 4'h1};
+  localparam logic [31:0] ID_VALUE = {24'h50454D, 4'(ALLPASS_SECTIONS), 4'h2};
 
   // Resets
   logic reg_reset_n;
@@ -220,6 +222,7 @@
   // Top registers
   assign local_write = local_finish & access_write & top_select;
   assign misaligned_clear = local_write & (access_offset[1:0] == 2'd3) & cfg_wdata[0];
+  assign saturated_clear = {3{local_write & (access_offset[1:0] == 2'd3)}} & cfg_wdata[18:16];
 
   always_ff @(posedge clk_core) begin
     if (!core_logic_n) begin
@@ -236,7 +239,7 @@
         2'd0: local_rdata = ID_VALUE;
         2'd1: local_rdata = {24'd0, group_run};
         2'd2: local_rdata = {24'd0, epoch};
-        default: local_rdata = {16'd0, running, 7'd0, misaligned};
+        default: local_rdata = {13'd0, saturated, running, 7'd0, misaligned};
       endcase
     end
   end
diff -ruN a/tb/propagation_emulator_tb.sv b/tb/propagation_emulator_tb.sv
--- a/tb/propagation_emulator_tb.sv
+++ b/tb/propagation_emulator_tb.sv
@@ -93,6 +93,7 @@
     longint due;
     longint number;
     logic [31:0] live_mask;
+    logic [2:0] clipped;
     logic [107:0] sample;
   } expected_t;
 
@@ -106,12 +107,17 @@
   localparam int SOURCE_STEP = 3;
   localparam int SOURCE_IMPULSE = 4;
   localparam int SOURCE_ALTERNATE = 5;
+  localparam int SOURCE_LEVEL = 6;
 
   int source_kind [CHANNELS];
   real source_frequency [CHANNELS];
   int source_amplitude [CHANNELS];
   int source_period [CHANNELS];
   longint source_instant [CHANNELS];
+  int source_level_i [CHANNELS];
+  int source_level_q [CHANNELS];
+  int source_pulse_i [CHANNELS];
+  int source_pulse_q [CHANNELS];
 
   // sample faults: lane_valid low (kind 0) or a wrong slot tag (kind 1)
   localparam int MAX_FAULTS = 8;
@@ -123,6 +129,7 @@
   // Lane driver state
 
   int lane_phase = 0;
+  int lane_hold = 0;
   longint instant_count = 0;
   longint instant_start = 0;
   bit strobe_request = 0;
@@ -151,6 +158,15 @@
   realtime core_reset_fall = -1.0;
   realtime acknowledge_time = 0.0;
   realtime request_time = 0.0;
+  longint request_cycle = 0;
+  longint predicted_execution = -1;
+  bit exact_execution = 0;
+
+  // Band flag figures
+  longint clipped_instants [BANDS] = '{default: 0};
+  longint clipped_due [BANDS] = '{default: -1};
+  longint limit_high [BANDS] = '{default: 0};
+  longint limit_low [BANDS] = '{default: 0};
 
   // Records
 
@@ -314,21 +330,37 @@
     host_claimed = 0;
   endtask
 
+  // An idle port takes the request at the next clk_reg rising edge. Three
+  // clk_core edges bring it across, the fourth captures it, and the access is
+  // executed in the cycle that follows. This holds for an idle port only.
+  task automatic predict_execution();
+    @(posedge clk_reg);
+    repeat (4) @(posedge clk_core);
+    predicted_execution = cycle + 1;
+  endtask
+
   task automatic serve_transfer();
     int waited;
     int resets_at_start;
     logic [31:0] model_value;
     logic [31:0] model_mask;
+    longint first;
+    longint last;
     host_completed = 0;
     host_rdata = '0;
     @(negedge clk_reg);
     resets_at_start = register_resets;
     reg_write = host_write;
     reg_addr = host_address;
-    reg_wdata = host_write ? host_data : '0;
+    reg_wdata = host_data;
     reg_req = 1'b1;
     host_busy = 1;
     request_time = $realtime;
+    request_cycle = cycle;
+    predicted_execution = -1;
+    fork
+      predict_execution();
+    join_none
 
     waited = 0;
     forever begin
@@ -345,11 +377,19 @@
     host_rdata = reg_rdata;
     host_completed = 1;
     acknowledge_time = $realtime;
+    if (exact_execution) begin
+      first = predicted_execution;
+      last = predicted_execution;
+    end else begin
+      first = request_cycle + 1;
+      last = cycle;
+    end
+    exact_execution = 0;
     if (host_apply && model_ready) begin
       if (host_write) begin
-        model.register_write(host_address, host_data);
+        model.register_write(host_address, host_data, first, last);
       end else begin
-        model.register_read(host_address, model_value, model_mask);
+        model.register_read(host_address, first, last, model_value, model_mask);
         reads_checked++;
         if ((host_rdata & model_mask) !== (model_value & model_mask))
           fail($sformatf("read 0x%04h gave 0x%08h, expected 0x%08h (mask 0x%08h)", host_address, host_rdata,
@@ -550,6 +590,14 @@
         value_i = (instant == source_instant[channel]) ? source_amplitude[channel] : 0;
         value_q = (instant == source_instant[channel]) ? -source_amplitude[channel] : 0;
       end
+      SOURCE_LEVEL: begin
+        value_i = source_level_i[channel];
+        value_q = source_level_q[channel];
+        if (instant == source_instant[channel]) begin
+          value_i += source_pulse_i[channel];
+          value_q += source_pulse_q[channel];
+        end
+      end
       default: begin
         word = random_word();
         value_i = int'($signed(word[23:12]));
@@ -585,6 +633,11 @@
     int channel;
     expected_t item;
     epoch_strobe = 1'b0;
+    // the lanes stay at slot 0 for a few cycles to move the instants against clk_reg
+    if (lane_hold > 0 && lane_phase == 0) begin
+      lane_hold--;
+      return;
+    end
     if (misaligned_strobe_request && lane_phase == 2) begin
       // the lanes restart at slot 0 with the strobe; instants no longer line up
       misaligned_strobe_request = 0;
@@ -637,6 +690,7 @@
         item.number = model.instant_number;
         item.sample = model.band_word();
         item.live_mask = model.live_mask;
+        item.clipped = model.band_clipped;
         expected.push_back(item);
       end
       instant_count++;
@@ -656,6 +710,22 @@
     end
   endtask
 
+  task automatic count_limits(expected_t item);
+    logic signed [17:0] value;
+    for (int b = 0; b < BANDS; b++) begin
+      if (item.clipped[b]) begin
+        clipped_instants[b]++;
+        clipped_due[b] = item.due;
+      end else begin
+        for (int c = 0; c < 2; c++) begin
+          value = item.sample[36 * b + 18 * c +: 18];
+          if (value == 18'sh1FFFF) limit_high[b]++;
+          if (value == -18'sh20000) limit_low[b]++;
+        end
+      end
+    end
+  endtask
+
   task automatic check_band_outputs();
     expected_t item;
     bit due;
@@ -669,8 +739,11 @@
       probe_output_cycle = cycle;
     end
 
+    if (band_check_suspended && model_ready) model.band_flags_unknown();
     if (!checking || band_check_suspended) return;
     if (due) begin
+      model.band_output(cycle, item.clipped);
+      count_limits(item);
       if (band_valid !== 3'b111) begin
         fail($sformatf("instant %0d: band_valid %b at cycle %0d, expected 111", item.number, band_valid, cycle));
       end else begin
@@ -698,6 +771,10 @@
       source_amplitude[c] = 0;
       source_period[c] = 1;
       source_instant[c] = -1;
+      source_level_i[c] = 0;
+      source_level_q[c] = 0;
+      source_pulse_i[c] = 0;
+      source_pulse_q[c] = 0;
       rate_count[c] = 0;
       rate_first[c] = 0;
       rate_last[c] = 0;
@@ -744,7 +821,7 @@
     wait_core_ready();
     read_register(top_address(12'h000), identity);
     sections = int'(identity[7:4]);
-    if (identity[31:8] !== 24'h50454D || identity[3:0] !== 4'h1 || sections < 1 || sections > 3) begin
+    if (identity[31:8] !== 24'h50454D || identity[3:0] !== 4'h2 || sections < 1 || sections > 3) begin
       fail($sformatf("ID register 0x%08h", identity));
       sections = 2;
     end
@@ -1693,6 +1770,8 @@
     issue_strobe();
     wait_cycles(500);
     check_group(0);
+    check_top();
+    if (clipped_instants[0] == 0) fail("no band sum of L1 was clipped");
   endtask
 
   // Queues: fifteen records ahead, then strobes 64 cycles apart
@@ -1917,6 +1996,372 @@
     check_group(0);
   endtask
 
+  // Band saturation flags. Groups 0 to 5 form a rig in one band: every channel
+  // gets a constant input through the delay and both sections at a = 0, then a
+  // record with section 0 at a = -1. That section keeps y + x, which is 2 x_A
+  // from the first input, so a second input x_B gives 2 x_A - x_B, up to three
+  // times full scale. Channel 22 trims the L1 sums onto the limits and channel
+  // 23 adds single-sample pulses. Groups 6 and 7 put small tones on L2 and L5.
+
+  localparam int RIG_GROUPS = 6;
+  localparam int RIG_TRIM = 22;
+  localparam int RIG_PULSE = 23;
+  localparam int BAND_LIMIT_HIGH = 131071;
+  localparam int BAND_LIMIT_LOW = -131072;
+  localparam logic [31:0] CLEAR_L1 = 32'h0001_0000;
+  localparam logic [31:0] CLEAR_L2 = 32'h0002_0000;
+  localparam logic [31:0] CLEAR_L5 = 32'h0004_0000;
+  localparam logic [31:0] CLEAR_BANDS = 32'h0007_0000;
+
+  int trim_i = 0;
+  int trim_q = 0;
+
+  function automatic parameters_t rig_hold();
+    return with_sections(fixed_delay(6.0), 0.0, 16'h0000, 0.0, 16'h0000);
+  endfunction
+
+  function automatic parameters_t rig_lift();
+    return with_sections(fixed_delay(6.0), -1.0, 16'h0000, 0.0, 16'h0000);
+  endfunction
+
+  task automatic rig_records(int epoch_number, int lifted);
+    for (int c = 0; c < RIG_GROUPS * SLOTS; c++) begin
+      batch.push_back(make_record(c, epoch_number, rig_hold()));
+      if (c < lifted) batch.push_back(make_record(c, epoch_number + 1, rig_lift()));
+    end
+  endtask
+
+  task automatic tone_records(int epoch_number);
+    parameters_t p;
+    for (int c = RIG_GROUPS * SLOTS; c < CHANNELS; c++) begin
+      p = with_coefficient(fixed_delay(9.5 + real'(c % 4)), 0.25 * real'(c % 3), 16'h0000);
+      p.phase_rate = 32'h0100_0000 * (c % 5 + 1);
+      batch.push_back(make_record(c, epoch_number, p));
+      source_kind[c] = SOURCE_TONE;
+      source_amplitude[c] = 500;
+      source_frequency[c] = 0.013 * real'(c - 20);
+    end
+  endtask
+
+  task automatic set_level(int channel, int value_i, int value_q);
+    source_kind[channel] = SOURCE_LEVEL;
+    source_level_i[channel] = value_i;
+    source_level_q[channel] = value_q;
+  endtask
+
+  // Start the rig's groups at the next strobe, then lift the first lifted channels
+  task automatic rig_start(int band, int lifted, int hold_i, int hold_q, int lift_i, int lift_q,
+                           logic [7:0] run_bits);
+    for (int c = 0; c < RIG_GROUPS * SLOTS; c++) begin
+      if (c < lifted) set_level(c, hold_i, hold_q);
+      else set_level(c, 0, 0);
+    end
+    for (int g = 0; g < RIG_GROUPS; g++) set_bands(g, {4{2'(band)}});
+    set_run(run_bits);
+    issue_strobe();
+    wait_cycles(100);
+    issue_strobe();
+    for (int c = 0; c < lifted; c++) set_level(c, lift_i, lift_q);
+    wait_cycles(120);
+  endtask
+
+  task automatic rig_stop(logic [7:0] run_bits);
+    set_run(run_bits);
+    issue_strobe();
+    wait_cycles(latency + 60);
+  endtask
+
+  // Output of a channel at a constant input, through the rig's hold record
+  function automatic int level_output(int value);
+    int interpolated;
+    int rotated_i;
+    int rotated_q;
+    interpolated = farrow(longint'(value), longint'(value), longint'(value), longint'(value), 0);
+    rotate(interpolated, interpolated, 32'h0, rotated_i, rotated_q);
+    return rotated_i;
+  endfunction
+
+  // Trim inputs that put the L1 sums of I and Q exactly on the limits
+  task automatic rig_trim_to_limits();
+    longint sum_i;
+    longint sum_q;
+    bit found_i;
+    bit found_q;
+    sum_i = model.band_sum_i[0];
+    sum_q = model.band_sum_q[0];
+    wait_instants(3);
+    if (model.band_sum_i[0] != sum_i || model.band_sum_q[0] != sum_q)
+      fail("rig sums of L1 not settled before the trim");
+    found_i = 0;
+    found_q = 0;
+    for (int value = -2048; value < 2048; value++) begin
+      if (!found_i && ((sum_i + longint'(level_output(value))) >>> 2) == BAND_LIMIT_HIGH) begin
+        trim_i = value;
+        found_i = 1;
+      end
+      if (!found_q && ((sum_q + longint'(level_output(value))) >>> 2) == BAND_LIMIT_LOW) begin
+        trim_q = value;
+        found_q = 1;
+      end
+    end
+    if (!found_i || !found_q) fail($sformatf("no trim reaches the limits from sums %0d and %0d", sum_i, sum_q));
+    set_level(RIG_TRIM, trim_i, trim_q);
+    wait_cycles(120);
+  endtask
+
+  // STATUS[18:16] against what the step expects, besides the model's own check
+  task automatic expect_band_flags(logic [2:0] flags, string step, logic [31:0] wdata = '0);
+    logic [31:0] rdata;
+    bit completed;
+    register_transfer(0, top_address(12'h00C), wdata, 1, rdata, completed);
+    if (rdata[18:16] !== flags) fail($sformatf("%s: band_saturated %b, expected %b", step, rdata[18:16], flags));
+  endtask
+
+  task automatic pulse_rig(int pulse_i, int pulse_q, longint instant);
+    source_pulse_i[RIG_PULSE] = pulse_i;
+    source_pulse_q[RIG_PULSE] = pulse_q;
+    source_instant[RIG_PULSE] = instant;
+  endtask
+
+  task automatic run_band_flags();
+    longint clipped_before;
+    start_run();
+    check_top();
+    tone_records(1);
+    rig_records(1, 24);
+    rig_records(4, 24);
+    rig_records(7, 22);
+    load_batch();
+    set_bands(6, 8'b10_01_10_01);
+    set_bands(7, 8'b01_10_01_10);
+
+    // L2 alone, Q over the limit
+    rig_start(1, 24, 0, -2048, 0, 2047, 8'hFF);
+    if (clipped_instants[1] == 0 || clipped_instants[0] != 0 || clipped_instants[2] != 0)
+      fail("the L2 rig did not clip L2 alone");
+    expect_band_flags(3'b010, "L2 saturated");
+    rig_stop(8'hC0);
+    expect_band_flags(3'b010, "L2 after its groups stopped");
+
+    // L5, I and Q over the limits; a clear while it saturates leaves L5 set
+    rig_start(2, 24, 2047, -2048, -2048, 2047, 8'hFF);
+    if (clipped_instants[2] == 0 || clipped_instants[0] != 0) fail("the L5 rig did not clip L5 alone");
+    expect_band_flags(3'b110, "L5 saturated");
+    write_register(top_address(12'h00C), CLEAR_L2);
+    expect_band_flags(3'b100, "L5 saturated, L2 cleared");
+    write_register(top_address(12'h00C), CLEAR_BANDS);
+    wait_instants(2);
+    expect_band_flags(3'b100, "L5 cleared while it saturates");
+    rig_stop(8'hC0);
+
+    // L1 exactly on the limits sets nothing
+    rig_start(0, 22, 2047, -2048, -1819, 1819, 8'hFF);
+    expect_band_flags(3'b100, "L1 below the limits");
+    rig_trim_to_limits();
+    limit_high[0] = 0;
+    limit_low[0] = 0;
+    clipped_before = clipped_instants[0];
+    wait_instants(50);
+    if (limit_high[0] < 50 || limit_low[0] < 50)
+      fail($sformatf("L1 on the limits in %0d and %0d instants of 50", limit_high[0], limit_low[0]));
+    if (clipped_instants[0] != clipped_before) fail("L1 clipped on the limits");
+    expect_band_flags(3'b100, "L1 on the limits");
+
+    // one step of the trim over the I limit, sustained
+    set_level(RIG_TRIM, trim_i + 1, trim_q);
+    wait_cycles(100);
+    if (clipped_instants[0] - clipped_before < 10) fail("one step over the I limit did not clip L1");
+    expect_band_flags(3'b101, "L1 I over the limit");
+    set_level(RIG_TRIM, trim_i, trim_q);
+    wait_cycles(100);
+
+    // writes that must leave the flags alone, then one bit at a time
+    expect_band_flags(3'b101, "L1 back on the limits");
+    write_register(top_address(12'h00C), 32'h0000_0000);
+    expect_band_flags(3'b101, "write of zero");
+    write_register(top_address(12'h00C), 32'h0000_0001);
+    expect_band_flags(3'b101, "clear of strobe_misaligned");
+    write_register(top_address(12'h00C), 32'hFFF8_FFFF);
+    expect_band_flags(3'b101, "write of ones outside the flags");
+    expect_band_flags(3'b101, "read with write data", CLEAR_BANDS);
+    write_register(top_address(12'h00C), CLEAR_L2);
+    expect_band_flags(3'b101, "clear of L2, which is clear");
+    write_register(top_address(12'h00C), CLEAR_L5);
+    expect_band_flags(3'b001, "clear of L5");
+    // CHANNEL_BAND keeps all of group 0 in L1
+    write_register(group_address(0, 12'h00C), CLEAR_BANDS);
+    write_register(top_address(12'h01C), CLEAR_BANDS);
+    write_register(16'h900C, CLEAR_BANDS);
+    expect_band_flags(3'b001, "clearing writes to other registers");
+    check_group(0);
+    write_register(top_address(12'h00C), CLEAR_L1);
+    expect_band_flags(3'b000, "clear of L1");
+    wait_instants(60);
+    expect_band_flags(3'b000, "L1 cleared and on the limits");
+
+    // single saturated instants, in I and then in Q
+    pulse_rig(2, 0, instant_count + 4);
+    wait_instants(30);
+    expect_band_flags(3'b001, "one instant of L1 over in I");
+    write_register(top_address(12'h00C), CLEAR_L1);
+    expect_band_flags(3'b000, "clear after the I pulse");
+    pulse_rig(0, -1, instant_count + 4);
+    wait_instants(30);
+    expect_band_flags(3'b001, "one instant of L1 over in Q");
+    write_register(top_address(12'h00C), CLEAR_BANDS);
+    expect_band_flags(3'b000, "clear after the Q pulse");
+    check_top();
+    if (trace)
+      $display("clipped instants L1 %0d L2 %0d L5 %0d, L1 on the limits %0d high %0d low", clipped_instants[0],
+               clipped_instants[1], clipped_instants[2], limit_high[0], limit_low[0]);
+  endtask
+
+  // Timing of the flags against the register port, then a core reset. The
+  // execution cycle of an access to an idle port follows from the port's
+  // synchronizers, and the lanes are held so that the instants meet it.
+
+  longint port_offset = 0;
+  longint port_grid = 0;
+  longint pulse_due_base = 0;
+  longint pulse_instant_base = 0;
+
+  task automatic align_lanes_to_port();
+    longint request;
+    longint execution;
+    int hold;
+    @(negedge clk_reg);
+    request = cycle;
+    @(posedge clk_reg);
+    repeat (4) @(posedge clk_core);
+    execution = cycle + 1;
+    port_offset = execution - request;
+    port_grid = request % 8;
+    hold = int'(((execution - instant_start - longint'(latency)) % 4 + 4) % 4);
+    lane_hold = hold;
+    wait (lane_hold == 0);
+    wait_instants(2);
+  endtask
+
+  // The pulse instant whose saturated output meets an access executed offset
+  // cycles after it, and the cycle in which that access must be requested
+  task automatic plan_pulse(int offset, output longint instant, output longint request);
+    longint due;
+    repeat (12) @(negedge clk_reg);
+    instant = instant_count + 8;
+    forever begin
+      due = pulse_due_base + 4 * (instant - pulse_instant_base);
+      request = due + longint'(offset) - port_offset;
+      if (((request - port_grid) % 8 + 8) % 8 == 0) break;
+      instant++;
+    end
+  endtask
+
+  // Request an access so that the port executes it in the given cycle
+  task automatic timed_access(bit write, logic [31:0] data, longint request, longint execution, string step,
+                              output logic [31:0] rdata);
+    bit completed;
+    wait (cycle >= request - 6);
+    if (cycle >= request) fail($sformatf("%s: too late to request the access", step));
+    exact_execution = 1;
+    register_transfer(write, top_address(12'h00C), data, 1, rdata, completed);
+    if (request_cycle != request || predicted_execution != execution)
+      fail($sformatf("%s: requested in cycle %0d for %0d, executed in %0d for %0d", step, request_cycle, request,
+                     predicted_execution, execution));
+  endtask
+
+  task automatic clear_against_pulse(int offset, bit in_q);
+    longint instant;
+    longint request;
+    longint due;
+    logic [31:0] rdata;
+    string step;
+    step = $sformatf("clear %0d cycles after a saturated %s instant", offset, in_q ? "Q" : "I");
+    plan_pulse(offset, instant, request);
+    due = pulse_due_base + 4 * (instant - pulse_instant_base);
+    if (in_q) pulse_rig(0, -1, instant);
+    else pulse_rig(2, 0, instant);
+    timed_access(1, CLEAR_L1, request, due + longint'(offset), step, rdata);
+    wait_instants(8);
+    if (clipped_due[0] != due) fail($sformatf("%s: pulse at the pins in cycle %0d, planned %0d", step, clipped_due[0], due));
+    expect_band_flags((offset <= 0) ? 3'b001 : 3'b000, step);
+    write_register(top_address(12'h00C), CLEAR_L1);
+  endtask
+
+  task automatic read_against_pulse(int offset);
+    longint instant;
+    longint request;
+    longint due;
+    logic [31:0] rdata;
+    string step;
+    step = $sformatf("read %0d cycles after a saturated instant", offset);
+    plan_pulse(offset, instant, request);
+    due = pulse_due_base + 4 * (instant - pulse_instant_base);
+    pulse_rig(2, 0, instant);
+    timed_access(0, '0, request, due + longint'(offset), step, rdata);
+    if (rdata[16] !== (offset > 0)) fail($sformatf("%s: band_saturated %b", step, rdata[18:16]));
+    wait_instants(8);
+    write_register(top_address(12'h00C), CLEAR_L1);
+  endtask
+
+  task automatic run_band_timing();
+    start_run();
+    align_lanes_to_port();
+    rig_records(1, 22);
+    load_batch();
+    for (int g = RIG_GROUPS; g < GROUPS; g++) set_bands(g, 8'hFF);
+    rig_start(0, 22, 2047, -2048, -1819, 1819, 8'h3F);
+    rig_trim_to_limits();
+    expect_band_flags(3'b000, "L1 on the limits");
+
+    // a first pulse gives the cycle at the pins of every later one
+    pulse_instant_base = instant_count + 4;
+    pulse_rig(2, 0, pulse_instant_base);
+    wait_instants(30);
+    if (clipped_instants[0] != 1) fail($sformatf("%0d clipped instants from one pulse", clipped_instants[0]));
+    pulse_due_base = clipped_due[0];
+    if ((pulse_due_base - port_offset - port_grid) % 4 != 0) fail("instants not aligned with the register port");
+    expect_band_flags(3'b001, "one pulse");
+    write_register(top_address(12'h00C), CLEAR_L1);
+
+    // reads before, in and after the cycle at the pins
+    read_against_pulse(-4);
+    read_against_pulse(0);
+    read_against_pulse(4);
+
+    // clears before, in and after it; the set wins in its own cycle
+    clear_against_pulse(-8, 0);
+    clear_against_pulse(-4, 0);
+    clear_against_pulse(0, 0);
+    clear_against_pulse(0, 1);
+    clear_against_pulse(4, 0);
+    clear_against_pulse(8, 0);
+    expect_band_flags(3'b000, "after the clears");
+
+    // core reset while L1 saturates; the flags return only with a new saturated instant
+    set_level(RIG_TRIM, trim_i + 1, trim_q);
+    wait_cycles(100);
+    expect_band_flags(3'b001, "L1 over the limit");
+    wait (band_valid[0] === 1'b1);
+    #0.37;
+    pulse_core_reset(40.0);
+    wait_core_ready();
+    expect_band_flags(3'b000, "after core reset");
+    check_top();
+    wait_cycles(200);
+    expect_band_flags(3'b000, "core reset, no traffic");
+    rig_records(1, 22);
+    load_batch();
+    for (int g = RIG_GROUPS; g < GROUPS; g++) set_bands(g, 8'hFF);
+    rig_start(0, 22, 2047, -2048, -1819, 1819, 8'h3F);
+    set_level(RIG_TRIM, trim_i, trim_q);
+    wait_cycles(200);
+    expect_band_flags(3'b000, "restarted on the limits");
+    pulse_rig(0, -1, instant_count + 4);
+    wait_instants(30);
+    expect_band_flags(3'b001, "pulse after the core reset");
+    check_top();
+  endtask
+
   // Run selection and watchdog
 
   initial begin : scenario
@@ -1945,6 +2390,8 @@
       "queues": run_queues();
       "registers": run_registers();
       "races": run_races();
+      "band_flags": run_band_flags();
+      "band_timing": run_band_timing();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
     wait_cycles(latency + 8);
diff -ruN a/tests/reset_xcheck/reset_xcheck_tb.sv b/tests/reset_xcheck/reset_xcheck_tb.sv
--- a/tests/reset_xcheck/reset_xcheck_tb.sv
+++ b/tests/reset_xcheck/reset_xcheck_tb.sv
@@ -152,7 +152,7 @@
 
     // Identity, then every group started at the next strobe
     transfer(1'b0, 16'h8000, 32'd0, rdata);
-    if (rdata !== 32'h50454D21) begin
+    if (rdata !== 32'h50454D22) begin
       $display("reset_xcheck: ID reads %h", rdata);
       failed++;
     end
@@ -163,6 +163,10 @@
       $display("reset_xcheck: running groups read %h, not ff", rdata[15:8]);
       failed++;
     end
+    if (rdata[18:16] !== 3'b000) begin
+      $display("reset_xcheck: band saturation flags read %b, not 000", rdata[18:16]);
+      failed++;
+    end
     transfer(1'b0, 16'h0010, 32'd0, rdata);
     repeat (100) @(negedge clk_core);
 
@@ -174,7 +178,7 @@
                unknown[names[i]] ? "FAIL" : "known", unknown[names[i]], samples[names[i]]);
     end
     $display("reset_xcheck: %0d cycles of clk_core after the release", cycle - release_cycle);
-    $display("reset_xcheck: %0d passed, %0d failed", names.size() + 2 - failed, failed);
+    $display("reset_xcheck: %0d passed, %0d failed", names.size() + 3 - failed, failed);
     if (failed != 0) begin
       $error("reset_xcheck: %0d checks fail", failed);
     end
