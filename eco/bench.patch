--- a/design.json
+++ b/design.json
@@ -59,12 +59,12 @@
       "+test=ctrl_reset,table_access,ctrl_phase",
       "+test=zones,straddle",
       "+test=steering",
-      "+test=early_end",
+      "+test=early_end,tx_count",
       "+test=pair_latency,carry",
       "+test=overlap,holdoff",
       "+test=coarse_steps",
-      "+test=partial_block",
-      "+test=orphan_beats"
+      "+test=partial_block,tx_count_lag",
+      "+test=orphan_beats,tx_count_reset"
     ]
   },
   "spec": "doc/interface.rst",
--- a/model/bf_model.sv
+++ b/model/bf_model.sv
@@ -10,6 +10,7 @@
   localparam int ADDR_DEPTH       = 'h012;
   localparam int ADDR_ZONE_LEN    = 'h013;
   localparam int ADDR_FLAGS       = 'h014;
+  localparam int ADDR_TX_COUNT    = 'h015;
   localparam int ADDR_AZ_OFF      = 'h020;
   localparam int ADDR_AZ_STEP     = 'h022;
   localparam int ADDR_ROW_WIN_OFF = 'h024;
@@ -25,12 +26,15 @@
     KIND_CTRL,
     KIND_CONFIG,
     KIND_FLAGS,
+    KIND_TX_COUNT,
     KIND_STEERING,
     KIND_ZONE,
     KIND_PROFILE,
     KIND_UNMAPPED
   } reg_kind_t;
 
+  localparam int REVISION = 1;
+
   localparam int FLAG_EARLY_END = 0;
   localparam int FLAG_ORPHAN    = 1;
   localparam int FLAG_EMPTY     = 2;
@@ -199,6 +203,9 @@
     int serial;
     string problems[$];
 
+    // core cycles on which the last line beat of a transmit was taken, since the core reset
+    longint sent_cycle[$];
+
     function new(int line_count);
       lines = line_count;
       lanes = line_count / 2;
@@ -246,6 +253,27 @@
       open_tx = null;
       closed_tx = null;
       opened_tx = null;
+      sent_cycle.delete();
+    endfunction
+
+    function bit [31:0] id_value();
+      return 32'h5942_0000 + 256 * REVISION + lines;
+    endfunction
+
+    // transmit count
+
+    function void transmit_sent(longint cycle);
+      sent_cycle.push_back(cycle);
+    endfunction
+
+    // TX_COUNT with every last line beat taken on that core cycle or earlier
+    function bit [15:0] tx_count_at(longint cycle);
+      int count;
+      count = 0;
+      foreach (sent_cycle[i])
+        if (sent_cycle[i] <= cycle)
+          count++;
+      return 16'(count);
     endfunction
 
     // register map
@@ -261,6 +289,8 @@
         return KIND_CONFIG;
       if (addr == ADDR_FLAGS)
         return KIND_FLAGS;
+      if (addr == ADDR_TX_COUNT)
+        return KIND_TX_COUNT;
       if (addr >= ADDR_AZ_OFF && addr <= ADDR_COL_WIN_OFF)
         return KIND_STEERING;
       if (addr >= ADDR_EL_OFF && addr < ADDR_EL_OFF + lanes)
@@ -351,7 +381,7 @@
       known = 1;
       case (reg_kind(addr))
         KIND_ID:
-          value = 32'h5942_0000 + lines;
+          value = id_value();
         KIND_CTRL:
           value = {31'b0, run};
         KIND_CONFIG: begin
@@ -364,6 +394,11 @@
         end
         KIND_FLAGS:
           value = {29'b0, flags};
+        // depends on the core cycle that decodes the read, see tx_count_at
+        KIND_TX_COUNT: begin
+          value = {16'b0, tx_count_at(64'sh7FFF_FFFF_FFFF_FFFF)};
+          known = 0;
+        end
         KIND_STEERING: begin
           if (addr == ADDR_AZ_OFF || addr == ADDR_AZ_OFF + 1)
             value = {12'b0, shadow.az_off[addr - ADDR_AZ_OFF]};
--- a/tb/tx_count_wrap.sby
+++ b/tb/tx_count_wrap.sby
@@ -0,0 +1,46 @@
+[tasks]
+prove
+cover
+
+[options]
+prove: mode bmc
+cover: mode cover
+depth 80
+multiclock on
+
+[engines]
+smtbmc yices
+
+# the datapath and the memories are cut, so their outputs are free
+[script]
+read_verilog -formal -sv tx_count_wrap.sv
+read_verilog gate_models.v
+read_verilog -lib fakeram_256x64.v fakeram7_64x28.v
+read_verilog -sv -noassert -noassume bf_sync.v bf_reset_sync.v bf_clock_gate.v bf_sram_256x64.v bf_sram_64x28.v bf_hann_rom.v bf_delay_gen.v bf_ctrl_regs.v bf_ctrl_core.v bf_beat_in.v bf_carry_file.v bf_row_pass.v bf_transpose.v bf_col_pass.v bf_line_out.v yucca_bf.v
+blackbox bf_sram_256x64 bf_sram_64x28 bf_hann_rom bf_delay_gen bf_beat_in bf_carry_file bf_row_pass bf_transpose bf_col_pass
+hierarchy -top tx_count_wrap
+proc
+flatten
+cutpoint -blackbox
+
+[files]
+tx_count_wrap.sv
+gate_models.v
+fakeram_256x64.v
+fakeram7_64x28.v
+bf_sync.v
+bf_reset_sync.v
+bf_clock_gate.v
+bf_sram_256x64.v
+bf_sram_64x28.v
+bf_hann_rom.v
+bf_delay_gen.v
+bf_ctrl_regs.v
+bf_ctrl_core.v
+bf_beat_in.v
+bf_carry_file.v
+bf_row_pass.v
+bf_transpose.v
+bf_col_pass.v
+bf_line_out.v
+yucca_bf.v
--- a/tb/tx_count_wrap.sv
+++ b/tb/tx_count_wrap.sv
@@ -0,0 +1,103 @@
+// TX_COUNT of yucca_bf from any start: two reads with only last line beats taken
+// between them differ by the number of those beats, modulo 2^16
+module tx_count_wrap;
+
+  // both clocks at one period, clk_core rising on odd steps and clk_ctrl on even ones
+  reg clk_core = 1'b0;
+  reg clk_ctrl = 1'b1;
+  always @($global_clock) begin
+    clk_core <= !clk_core;
+    clk_ctrl <= !clk_ctrl;
+  end
+
+  wire        ready_choice = $anyseq;
+  wire [63:0] out_data;
+  wire        out_valid;
+  wire        out_last;
+  wire        out_ready;
+  wire        in_ready;
+  wire        ctrl_ack;
+  wire        ctrl_err;
+  wire [31:0] ctrl_rdata;
+  wire [15:0] scan_out;
+  reg         ctrl_req = 1'b0;
+
+  yucca_bf dut (
+    .clk_core   (clk_core),
+    .rst_core_n (1'b1),
+    .clk_ctrl   (clk_ctrl),
+    .rst_ctrl_n (1'b1),
+    .in_data    (192'b0),
+    .in_valid   (1'b0),
+    .in_start   (1'b0),
+    .in_ready   (in_ready),
+    .out_data   (out_data),
+    .out_valid  (out_valid),
+    .out_last   (out_last),
+    .out_ready  (out_ready),
+    .ctrl_req   (ctrl_req),
+    .ctrl_we    (1'b0),
+    .ctrl_addr  (12'h015),
+    .ctrl_wdata (32'b0),
+    .ctrl_ack   (ctrl_ack),
+    .ctrl_err   (ctrl_err),
+    .ctrl_rdata (ctrl_rdata),
+    .scan_en    (1'b0),
+    .scan_in    (16'b0),
+    .scan_out   (scan_out)
+  );
+
+  // three TX_COUNT reads: the first settles the register port, the next two are compared
+  reg [2:0]  idle = 3'd0;
+  reg [1:0]  answers = 2'd0;
+  reg        dropping = 1'b0;
+  reg        window = 1'b0;
+  reg [31:0] first = 32'b0;
+  reg [31:0] second = 32'b0;
+  reg        first_err = 1'b0;
+  reg        second_err = 1'b0;
+
+  always @(posedge clk_ctrl) begin
+    if (idle != 3'd4) begin
+      idle <= idle + 3'd1;
+    end else if (!ctrl_req && !dropping && !ctrl_ack && answers != 2'd3) begin
+      ctrl_req <= 1'b1;
+      if (answers == 2'd2)
+        window <= 1'b0;
+    end else if (ctrl_req && ctrl_ack) begin
+      ctrl_req <= 1'b0;
+      dropping <= 1'b1;
+      answers <= answers + 2'd1;
+      if (answers == 2'd1) begin
+        first <= ctrl_rdata;
+        first_err <= ctrl_err;
+        window <= 1'b1;
+      end
+      if (answers == 2'd2) begin
+        second <= ctrl_rdata;
+        second_err <= ctrl_err;
+      end
+    end else if (dropping && !ctrl_ack) begin
+      dropping <= 1'b0;
+    end
+  end
+
+  // last line beats are taken only between the second answer and the third request
+  assign out_ready = ready_choice & window;
+  reg [15:0] taken = 16'd0;
+  always @(posedge clk_core)
+    if (out_valid && out_ready && out_last)
+      taken <= taken + 16'd1;
+
+  wire done = answers == 2'd3 && !first_err && !second_err;
+
+  always @($global_clock) begin
+    if (done) begin
+      assert (second[15:0] == first[15:0] + taken);
+      assert (first[31:16] == 16'd0 && second[31:16] == 16'd0);
+    end
+    cover (done && first[15:0] == 16'hFFFF && taken == 16'd1);
+    cover (done && first[15:0] == 16'hFFFF && taken == 16'd2);
+  end
+
+endmodule
--- a/tb/yucca_bf_tb.sv
+++ b/tb/yucca_bf_tb.sv
@@ -180,6 +180,7 @@
   bf_random rng_source = null;
   bf_random rng_sink = null;
   bf_random rng_data = null;
+  bf_random rng_reader = null;
   int       lines = 8;
   int       lanes = 4;
 
@@ -253,6 +254,12 @@
   int     core_reset_count = 0;
   bit     accepted_last_edge = 0;
   bit     out_waiting = 0;
+  // E: the first core edge after the clk_ctrl edge that first samples ctrl_req at 1, and
+  // whether a core edge fell on that clk_ctrl edge
+  realtime req_sample_time = 0;
+  bit     req_edge_pending = 0;
+  longint req_edge = -1;
+  bit     req_coincident = 0;
   bit [63:0] out_data_held = '0;
   bit     out_last_held = 0;
   longint last_accept_cycle = -100000;
@@ -350,6 +357,8 @@
       if (rec.data[rec.checked] !== rec.tx.expect_data[rec.checked]
           || rec.last[rec.checked] !== rec.tx.expect_last[rec.checked])
         report_mismatch(rec, rec.checked, "line mismatch");
+      if (rec.tx.expect_last[rec.checked] && rec.last[rec.checked] === 1'b1)
+        model.transmit_sent(rec.cycle[rec.checked]);
       rec.checked++;
       if (rec.last[rec.checked - 1] && rec.checked < expected) begin
         fail($sformatf("transmit %0d: out_last after %0d of %0d line beats",
@@ -515,6 +524,8 @@
   // line sink
 
   int sink_mode = 0;
+  // mode 3 holds a line beat with out_last until it can be taken on this core edge
+  longint sink_release = -1;
   int sink_stall_percent = 0;
   int sink_stall_max = 1;
   int sink_stall_left = 0;
@@ -533,6 +544,7 @@
         end
       end
       2: out_ready = 1'b0;
+      3: out_ready = !(out_valid === 1'b1 && out_last === 1'b1) || sink_release == core_cycle + 1;
       default: out_ready = 1'b1;
     endcase
   end
@@ -582,6 +594,14 @@
     int open_serial;
     core_cycle++;
     last_core_rise = $realtime;
+    if (req_edge_pending) begin
+      if ($realtime > req_sample_time) begin
+        req_edge = core_cycle;
+        req_edge_pending = 0;
+      end else begin
+        req_coincident = 1;
+      end
+    end
     open_before = model != null && model.open_tx != null;
     open_serial = open_before ? model.open_tx.serial : -1;
     if (rst_core_n !== 1'b1) begin
@@ -716,6 +736,13 @@
         fail("ctrl_rdata is unknown while ctrl_ack is high");
     end
 
+    if (ctrl_req === 1'b1 && !req_prev) begin
+      req_sample_time = $realtime;
+      req_edge = -1;
+      req_edge_pending = 1;
+      req_coincident = last_core_rise == $realtime;
+    end
+
     ack_prev = ctrl_ack === 1'b1;
     req_prev = ctrl_req === 1'b1;
     err_prev = ctrl_err === 1'b1;
@@ -1060,6 +1087,64 @@
 
   typedef enum int {CORE_IDLE, CORE_BUSY, CORE_UNSURE} core_state_t;
 
+  // Lag of TX_COUNT behind the line bus in core cycles. A read includes the last line
+  // beats taken up to edge E + 3 - lag. +tx_count_lag=N moves the boundary to show the check.
+  int        tx_count_lag = 2;
+  longint    tx_count_reads = 0;
+  longint    tx_count_coincident = 0;
+  longint    tx_read_edge = -1;
+  bit [15:0] tx_read_value = '0;
+
+  function automatic string edge_name(longint offset);
+    return offset >= 0 ? $sformatf("E+%0d", offset) : $sformatf("E%0d", offset);
+  endfunction
+
+  function automatic string sent_near(longint decode);
+    string text;
+    text = "";
+    foreach (model.sent_cycle[i])
+      if (model.sent_cycle[i] >= decode - 8 && model.sent_cycle[i] <= decode + 8)
+        text = {text, $sformatf(" %0d (%s)", model.sent_cycle[i], edge_name(model.sent_cycle[i] - decode))};
+    if (text == "")
+      text = " none within 8 cycles";
+    return text;
+  endfunction
+
+  function automatic void check_tx_count(bit [31:0] rdata, string what);
+    longint    boundary;
+    bit [15:0] low;
+    bit [15:0] high;
+    bit [15:0] expected;
+    string     phase;
+    tx_count_reads++;
+    tx_read_edge = req_edge;
+    tx_read_value = rdata[15:0];
+    if (req_edge < 0) begin
+      fail($sformatf("%s: no core edge was seen after ctrl_req rose", what));
+      return;
+    end
+    if (rdata[31:16] !== '0)
+      fail($sformatf("%s returned %h, whose bits 31:16 must be 0", what, rdata));
+    boundary = req_edge + 3 - tx_count_lag;
+    expected = model.tx_count_at(boundary);
+    if (req_coincident) begin
+      // clk_ctrl and clk_core rose in the same time step: the beats next to the boundary
+      // may fall on either side
+      tx_count_coincident++;
+      low = model.tx_count_at(boundary - 1);
+      high = model.tx_count_at(boundary + 1);
+      if (16'(rdata[15:0] - low) <= 16'(high - low))
+        return;
+    end else if (rdata[15:0] === expected) begin
+      return;
+    end
+    phase = "";
+    if (req_coincident)
+      phase = " (clocks coincide)";
+    fail($sformatf("%s returned %0d, expected %0d: ctrl_req first sampled at %0.3f ns, E = core edge %0d%s, last line beats taken at core edges%s",
+                   what, rdata[15:0], expected, req_sample_time, req_edge, phase, sent_near(req_edge)));
+  endfunction
+
   function automatic core_state_t core_state();
     if (model == null)
       return CORE_UNSURE;
@@ -1352,6 +1437,10 @@
           must_refuse = 1;
         KIND_CTRL, KIND_FLAGS, KIND_STEERING:
           must_accept = 1;
+        KIND_TX_COUNT: begin
+          must_refuse = we;
+          must_accept = !we;
+        end
         default: begin
           if (model.run || (state_before == CORE_BUSY && state_after == CORE_BUSY))
             must_refuse = 1;
@@ -1388,6 +1477,8 @@
         if (known && (rdata & mask) !== (value & mask))
           fail($sformatf("%s returned %h, expected %h", what, rdata, value));
       end
+      if (!err && !we && kind == KIND_TX_COUNT)
+        check_tx_count(rdata, what);
     endtask
 
     task reg_write(int addr, bit [31:0] data);
@@ -1644,11 +1735,13 @@
       if (!seen || err)
         abort_run("ID read was not answered");
       ctrl_drop();
-      if (rdata[31:16] != 16'h5942 || !(rdata[15:0] inside {4, 6, 8, 10, 12}))
-        abort_run($sformatf("ID reads %h, expected 0x5942000N with N = 4, 6, 8, 10 or 12", rdata));
-      lines = int'(rdata[15:0]);
+      if (rdata[31:16] != 16'h5942 || !(rdata[7:0] inside {4, 6, 8, 10, 12}))
+        abort_run($sformatf("ID reads %h, expected 0x5942RRNN with NN = 4, 6, 8, 10 or 12", rdata));
+      lines = int'(rdata[7:0]);
       lanes = lines / 2;
       model = new(lines);
+      if (rdata[15:8] != 8'(REVISION))
+        fail($sformatf("ID reads %h: REVISION %0d, expected %0d", rdata, rdata[15:8], REVISION));
       note($sformatf("test %s seed %0d, LINES %0d, core clock %0.3f ns", test_name, seed, lines, period_ns));
     endtask
 
@@ -2105,7 +2198,7 @@
       reg_read(ADDR_ZONE_LEN, rdata);
 
       // address decoding
-      unmapped = '{'h002, 'h00F, 'h015, 'h01F, 'h026, 'h02F, 'h030 + lanes, 'h03F, 'h040 + lanes,
+      unmapped = '{'h002, 'h00F, 'h016, 'h01F, 'h026, 'h02F, 'h030 + lanes, 'h03F, 'h040 + lanes,
                    'h04F, 'h050, 'h3FF, 'h440, 'h7FF, 'hE00, 'hFFF};
       foreach (unmapped[i]) begin
         reg_write(unmapped[i], 32'h1);
@@ -2113,7 +2206,9 @@
       end
       reg_write(ADDR_ID, 32'h1);
       reg_write(ADDR_STATUS, 32'h1);
+      reg_write(ADDR_TX_COUNT, 32'h1);
       reg_read(ADDR_ID, rdata);
+      reg_read(ADDR_TX_COUNT, rdata);
       reg_write(ADDR_AZ_OFF, 32'hFFFF_FFFF);
       reg_write(ADDR_AZ_STEP + 1, 32'hFFFF_8001);
       reg_write(ADDR_ROW_WIN_OFF, 32'h1FF);
@@ -2575,7 +2670,7 @@
       else if (err || rdata[0] !== 1'b1)
         fail($sformatf("STATUS during a core reset: ctrl_err %0d, value %b", err, rdata[2:0]));
       raw_access(0, ADDR_ID, '0, 5, seen, err, rdata, ack_time);
-      if (!seen || err || rdata !== 32'h5942_0000 + lines)
+      if (!seen || err || rdata !== model.id_value())
         fail("ID was not answered correctly during a core reset");
       raw_access(0, 'h3FF, '0, 5, seen, err, rdata, ack_time);
       if (!seen || !err)
@@ -3816,6 +3911,327 @@
       end_of_test();
     endtask
 
+
+    // 19: transmit count over back-to-back transmits
+
+    bit tx_reader_on = 0;
+    bit tx_reader_running = 0;
+    int tx_busy_reads = 0;
+
+    // TX_COUNT reads at random spacing while the sequence runs; each is judged by reg_access
+    task tx_count_reader();
+      bit [31:0] rdata;
+      tx_reader_running = 1;
+      while (tx_reader_on) begin
+        if (model.run && core_state() == CORE_BUSY)
+          tx_busy_reads++;
+        reg_read(ADDR_TX_COUNT, rdata);
+        ctrl_cycles(rng_reader.range(0, 12));
+      end
+      tx_reader_running = 0;
+    endtask
+
+    task stop_tx_count_reader();
+      tx_reader_on = 0;
+      while (tx_reader_running)
+        @(posedge clk_ctrl);
+    endtask
+
+    // Complete, early-ended, empty, complete, orphans and complete, back to back. Four of
+    // these send line beats and must be counted.
+    task tx_count_phase(int burst, int depth, int cut_blocks);
+      bit [31:0] count_before;
+      bit [31:0] count_after;
+      bit        err;
+      int        busy_before;
+      configure(burst, depth, 64);
+      write_steering_set(random_set());
+      reg_read(ADDR_TX_COUNT, count_before);
+      set_run(1);
+      busy_before = tx_busy_reads;
+      tx_reader_on = 1;
+      fork
+        tx_count_reader();
+      join_none
+      queue_transmit(burst, depth, STYLE_FULL);
+      queue_transmit(burst, depth, STYLE_ECHO, cut_blocks * 16 * burst + 10);
+      queue_transmit(burst, depth, STYLE_FULL, 100);
+      queue_transmit(burst, depth, STYLE_FULL);
+      queue_orphans(40);
+      queue_transmit(burst, depth, STYLE_ECHO);
+
+      // refused writes in mid-traffic; the reads that follow show that they had no effect
+      wait_beats_left(16 * depth / 2, 40 * 16 * depth);
+      reg_write_err(ADDR_TX_COUNT, 32'h0000_FFFF, err);
+      reg_write_err(ADDR_TX_COUNT, 32'h0000_0000, err);
+
+      wait_source_empty(40 * 16 * depth);
+      wait_outputs(20000);
+      core_cycles(20);
+      stop_tx_count_reader();
+      reg_read(ADDR_TX_COUNT, count_after);
+      note($sformatf("tx_count %0d/%0d: TX_COUNT went from %0d to %0d over 6 transmits, %0d reads while busy with RUN 1",
+                     burst, depth, count_before[15:0], count_after[15:0], tx_busy_reads - busy_before));
+      if (16'(count_after[15:0] - count_before[15:0]) != 16'd4)
+        fail($sformatf("tx_count %0d/%0d: TX_COUNT rose by %0d over four transmits with line beats, one empty and orphans",
+                       burst, depth, 16'(count_after[15:0] - count_before[15:0])));
+      if (tx_busy_reads - busy_before < 10)
+        fail($sformatf("tx_count %0d/%0d: only %0d TX_COUNT reads were made while the core was busy",
+                       burst, depth, tx_busy_reads - busy_before));
+      check_flags(3'b111, "after the counted transmits");
+      clear_flags();
+      set_run(0);
+      wait_idle(20000);
+    endtask
+
+    // A FLAGS write followed at once by a TX_COUNT read. An orphan beat sets ORPHAN again
+    // between the two, so a FLAGS write sent again with the read would clear it.
+    task flags_then_tx_count(string where);
+      bit [31:0] rdata;
+      longint    orphan_cycle;
+      queue_orphans(1);
+      wait_source_empty(2000);
+      core_cycles(80);
+      reg_write(ADDR_FLAGS, 32'h2);
+      queue_orphans(1);
+      reg_read(ADDR_TX_COUNT, rdata);
+      orphan_cycle = last_accept_cycle;
+      if (orphan_cycle >= tx_read_edge)
+        fail($sformatf("%s: the orphan beat was accepted at cycle %0d, not before the read reached the core (%0d)",
+                       where, orphan_cycle, tx_read_edge));
+      check_flags(3'b010, $sformatf("%s, TX_COUNT read after a FLAGS write", where));
+      clear_flags();
+    endtask
+
+    // The requester may change ctrl_we, ctrl_addr and ctrl_wdata once ctrl_ack is 1. The
+    // answer must stay as it was (control monitor) and the new values must not be executed.
+    task change_after_ack(bit we, int addr, bit [31:0] data, bit other_we, int other_addr,
+                          bit [31:0] other_data, output bit err, output bit [31:0] rdata);
+      bit seen;
+      int edges;
+      while (ctrl_lock)
+        @(posedge clk_ctrl);
+      ctrl_lock = 1;
+      ctrl_raise(we, 12'(addr), data);
+      ctrl_wait_ack(40, seen, err, rdata, edges);
+      if (!seen)
+        abort_run($sformatf("read or write of 0x%03h was not answered", addr));
+      next_we = other_we;
+      next_addr = 12'(other_addr);
+      next_wdata = other_data;
+      ctrl_cycles(8);
+      ctrl_drop();
+      ctrl_lock = 0;
+    endtask
+
+    task test_tx_count();
+      bit [31:0] rdata;
+      bit        err;
+      longint    reads_before;
+      watchdog_cycles = 200000;
+      reads_before = tx_count_reads;
+      configure(16, 256, 64);
+      load_flat_zones(0, 5, 64);
+
+      note("tx_count: back-to-back transmits at 16/256");
+      tx_count_phase(16, 256, 3);
+      note("tx_count: back-to-back transmits at 64/320");
+      tx_count_phase(64, 320, 1);
+
+      note("tx_count: TX_COUNT read right after a FLAGS write");
+      configure(16, 64, 64);
+      write_steering_set(random_set());
+      set_run(1);
+      for (int k = 0; k < 4; k++)
+        flags_then_tx_count($sformatf("idle core, try %0d", k));
+
+      // with a transmit in flight, and the reader running
+      tx_reader_on = 1;
+      fork
+        tx_count_reader();
+      join_none
+      for (int k = 0; k < 3; k++) begin
+        queue_transmit(16, 64, STYLE_FULL);
+        wait_beats_left(40 * (k + 1), 20000);
+        reg_write(ADDR_FLAGS, 32'h7);
+        reg_read(ADDR_TX_COUNT, rdata);
+        wait_source_empty(20000);
+      end
+      wait_outputs(20000);
+      stop_tx_count_reader();
+      reg_read(ADDR_TX_COUNT, rdata);
+
+      note("tx_count: request inputs changed while ctrl_ack is 1");
+      queue_orphans(1);
+      wait_source_empty(2000);
+      core_cycles(80);
+      change_after_ack(0, ADDR_TX_COUNT, '0, 1, ADDR_FLAGS, 32'h7, err, rdata);
+      if (err)
+        fail("TX_COUNT read refused before its inputs changed");
+      else
+        check_tx_count(rdata, "read of 0x015 whose inputs changed after ctrl_ack");
+      change_after_ack(0, ADDR_ID, '0, 1, ADDR_CTRL, 32'h0, err, rdata);
+      if (err || rdata !== model.id_value())
+        fail($sformatf("ID read whose inputs changed after ctrl_ack: ctrl_err %0d, %h", err, rdata));
+      change_after_ack(0, ADDR_STATUS, '0, 1, ADDR_FLAGS, 32'h7, err, rdata);
+      if (err || rdata[2:0] !== 3'b100)
+        fail($sformatf("STATUS read whose inputs changed after ctrl_ack: ctrl_err %0d, %b", err, rdata[2:0]));
+      change_after_ack(1, ADDR_TX_COUNT, 32'h0, 0, ADDR_ID, '0, err, rdata);
+      if (!err || rdata !== '0)
+        fail($sformatf("TX_COUNT write whose inputs changed after ctrl_ack: ctrl_err %0d, %h", err, rdata));
+      change_after_ack(0, 'h3FF, '0, 0, ADDR_TX_COUNT, '0, err, rdata);
+      if (!err || rdata !== '0)
+        fail($sformatf("unmapped read whose inputs changed after ctrl_ack: ctrl_err %0d, %h", err, rdata));
+      check_flags(3'b010, "after requests whose inputs changed after ctrl_ack");
+      reg_read(ADDR_CTRL, rdata);
+      if (rdata[0] !== 1'b1)
+        fail("RUN changed after a request whose inputs changed after ctrl_ack");
+      reg_read(ADDR_TX_COUNT, rdata);
+      end_of_test();
+      $display("FIGURE tx_count_reads %0d", tx_count_reads - reads_before);
+    endtask
+
+    // 20: TX_COUNT reads swept across the edge on which a last line beat is taken
+
+    task test_tx_count_lag();
+      bit [31:0] rdata;
+      realtime   sample_time;
+      longint    predicted;
+      longint    taken;
+      int        offset;
+      int        included[int];
+      int        excluded[int];
+      int        included_max;
+      int        excluded_min;
+      bit [15:0] before_beat;
+      watchdog_cycles = 120000;
+      configure(16, 16, 16);
+      load_flat_zones(0, 1, 16);
+      write_steering_set(random_set());
+      set_run(1);
+      sink_mode = 3;
+      sink_release = -1;
+      included_max = -100;
+      excluded_min = 100;
+      for (int p = 0; p < 48; p++) begin
+        offset = -5 + p % 12;
+        queue_transmit(16, 16, STYLE_FULL);
+        wait_beats_left(0, 4000);
+        while (!(out_valid === 1'b1 && out_last === 1'b1 && out_ready === 1'b0))
+          @(posedge clk_core);
+
+        // the request will rise on the next falling edge of clk_ctrl and be sampled 5 ns later
+        settle_ctrl();
+        sample_time = $realtime - 0.001 + 15.0;
+        predicted = cycle_at(sample_time) + 1;
+        sink_release = predicted + offset;
+        before_beat = model.tx_count_at(core_cycle);
+        reg_read(ADDR_TX_COUNT, rdata);
+        while (core_cycle < sink_release)
+          @(posedge clk_core);
+        sink_release = -1;
+        taken = last_out_last_cycle;
+        offset = int'(taken - tx_read_edge);
+        if (rdata[15:0] == 16'(before_beat + 1)) begin
+          included[offset]++;
+          if (offset > included_max)
+            included_max = offset;
+        end else if (rdata[15:0] == before_beat) begin
+          excluded[offset]++;
+          if (offset < excluded_min)
+            excluded_min = offset;
+        end
+      end
+      sink_mode = 0;
+      for (int d = -5; d <= 6; d++) begin
+        note($sformatf("tx_count_lag: last line beat taken on edge %s: %0d reads included it, %0d did not",
+                       edge_name(d), included.exists(d) ? included[d] : 0, excluded.exists(d) ? excluded[d] : 0));
+        if (!included.exists(d) && !excluded.exists(d))
+          fail($sformatf("tx_count_lag: no read had its last line beat taken on edge %s", edge_name(d)));
+      end
+      note($sformatf("tx_count_lag: %0d reads with clk_ctrl and clk_core rising in the same time step",
+                     tx_count_coincident));
+      $display("FIGURE tx_count_lag_included_max %0d", included_max);
+      $display("FIGURE tx_count_lag_excluded_min %0d", excluded_min);
+      end_of_test();
+    endtask
+
+    // 21: core reset and control reset in mid-traffic
+
+    task test_tx_count_reset();
+      bit [31:0] rdata;
+      bit [31:0] count_before;
+      bit        err;
+      bit        seen;
+      realtime   ack_time;
+      int        first;
+      watchdog_cycles = 80000;
+      configure(16, 64, 64);
+      load_flat_zones(0, 1, 64);
+      write_steering_set(random_set());
+      set_run(1);
+      first = model.serial;
+      for (int k = 0; k < 4; k++)
+        queue_transmit(16, 64, STYLE_FULL);
+      wait_finished(first + 1, 20000);
+      wait_beats_left(16 * 64 + 300, 20000);
+      reg_read(ADDR_TX_COUNT, count_before);
+      if (count_before[15:0] < 16'd2)
+        fail($sformatf("tx_count_reset: TX_COUNT reads %0d after two transmits", count_before[15:0]));
+
+      note("tx_count_reset: core reset in mid-traffic");
+      drop_queued_beats();
+      next_rst_core_n = 1'b0;
+      settle_core();
+      ctrl_cycles(4);
+      raw_access(0, ADDR_STATUS, '0, 5, seen, err, rdata, ack_time);
+      if (!seen || err || rdata[2:0] !== 3'b001)
+        fail($sformatf("tx_count_reset: STATUS during a core reset in mid-traffic: answered %0d, ctrl_err %0d, %b, expected in reset, not busy and RUN 0",
+                       seen, err, rdata[2:0]));
+      next_rst_core_n = 1'b1;
+      settle_core();
+      wait_core_reset_end();
+      reg_read(ADDR_TX_COUNT, rdata);
+      note($sformatf("tx_count_reset: TX_COUNT %0d before the core reset, %0d in the first cycle after it",
+                     count_before[15:0], rdata[15:0]));
+      if (rdata !== 32'h0)
+        fail($sformatf("tx_count_reset: TX_COUNT reads %h in the first cycle after a core reset, expected 0", rdata));
+      reg_write_err(ADDR_TX_COUNT, 32'h0000_0005, err);
+      reg_read(ADDR_TX_COUNT, rdata);
+
+      configure(16, 64, 64);
+      write_steering_set(random_set());
+      set_run(1);
+      first = model.serial;
+      for (int k = 0; k < 4; k++)
+        queue_transmit(16, 64, STYLE_ECHO);
+      wait_finished(first + 1, 20000);
+      wait_beats_left(16 * 64 + 500, 20000);
+
+      note("tx_count_reset: control reset in mid-traffic");
+      reg_read(ADDR_TX_COUNT, count_before);
+      next_rst_ctrl_n = 1'b0;
+      settle_ctrl();
+      ctrl_cycles(6);
+      next_rst_ctrl_n = 1'b1;
+      settle_ctrl();
+      while (ctrl_high_edges < CTRL_RESET_EDGES)
+        @(posedge clk_ctrl);
+      reg_read(ADDR_TX_COUNT, rdata);
+      note($sformatf("tx_count_reset: TX_COUNT %0d before the control reset, %0d in the first cycle after it",
+                     count_before[15:0], rdata[15:0]));
+      if (rdata[15:0] < count_before[15:0] || rdata[31:16] != '0)
+        fail($sformatf("tx_count_reset: TX_COUNT reads %h in the first cycle after a control reset, %0d before it",
+                       rdata, count_before[15:0]));
+      ctrl_reset_during(0, ADDR_TX_COUNT, '0, "TX_COUNT read");
+      reg_read(ADDR_TX_COUNT, rdata);
+      end_of_test();
+      reg_read(ADDR_TX_COUNT, rdata);
+      note($sformatf("tx_count_reset: TX_COUNT %0d after the four transmits since the core reset", rdata[15:0]));
+      if (rdata !== 32'd4)
+        fail($sformatf("tx_count_reset: TX_COUNT reads %h after four transmits since the core reset", rdata));
+    endtask
+
   endclass
 
   bench sequencer = null;
@@ -3841,6 +4257,8 @@
     rng_source = new(seed + 1000);
     rng_sink = new(seed + 2000);
     rng_data = new(seed + 3000);
+    rng_reader = new(seed + 4000);
+    void'($value$plusargs("tx_count_lag=%d", tx_count_lag));
     sequencer = new();
     sequencer.start_up();
     split_tests(test_name, names);
@@ -3871,6 +4289,9 @@
         "orphan_beats":  sequencer.test_orphan_beats();
         "holdoff":       sequencer.test_holdoff();
         "ctrl_phase":    sequencer.test_ctrl_phase();
+        "tx_count":       sequencer.test_tx_count();
+        "tx_count_lag":   sequencer.test_tx_count_lag();
+        "tx_count_reset": sequencer.test_tx_count_reset();
         default:         fail($sformatf("unknown test %s", names[i]));
       endcase
     end
@@ -3890,6 +4311,9 @@
     $display("FIGURE holdoff_start_max %0d", hold_max[HOLD_START]);
     $display("FIGURE holdoff_steer_max %0d", hold_max[HOLD_STEER]);
     $display("FIGURE holdoff_early_max %0d", hold_max[HOLD_EARLY]);
+    if (tx_count_reads != 0)
+      note($sformatf("TX_COUNT: %0d reads judged, %0d with clk_ctrl and clk_core rising together",
+                     tx_count_reads, tx_count_coincident));
     $display("FIGURE cycles %0d", core_cycle);
     test_done = 1;
     $finish;
