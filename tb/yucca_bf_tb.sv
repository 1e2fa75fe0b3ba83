`timescale 1ns / 1ps

package yucca_bf_tb_pkg;

  import bf_model_pkg::*;

  class bf_random;
    bit [63:0] state;

    function new(longint seed);
      state = 64'(seed) ^ 64'h2545_F491_4F6C_DD1D;
    endfunction

    function bit [63:0] next();
      bit [63:0] z;
      state = state + 64'h9E37_79B9_7F4A_7C15;
      z = state;
      z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
      return z ^ (z >> 31);
    endfunction

    function int range(int low, int high);
      bit [63:0] span;
      span = 64'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function bit [31:0] word();
      bit [63:0] value;
      value = next();
      return value[31:0];
    endfunction
  endclass

  class bf_line_record;
    bf_transmit tx;
    bit [63:0] data[$];
    bit last[$];
    longint cycle[$];
    int checked;
    int mismatches;
    bit finished;

    function new(bf_transmit transmit);
      tx = transmit;
      checked = 0;
      mismatches = 0;
      finished = 0;
    endfunction
  endclass

  function automatic bit [20:0] profile_entry(int start, int slope);
    bit [20:0] entry;
    entry[11:0] = 12'(start);
    entry[20:12] = 9'(slope);
    return entry;
  endfunction

  function automatic bit [27:0] zone_entry(int row_centre, int row_width, int col_centre, int col_width);
    bit [27:0] entry;
    entry[6:0] = 7'(row_centre);
    entry[13:7] = 7'(row_width);
    entry[20:14] = 7'(col_centre);
    entry[27:21] = 7'(col_width);
    return entry;
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic longint sign_extend(longint value, int bits);
    longint span;
    longint low;
    span = longint'(1) << bits;
    low = value & (span - 1);
    return low >= (span >> 1) ? low - span : low;
  endfunction

  function automatic int quarter_delay(int fine);
    int q;
    q = (fine + 128) >>> 8;
    return q > 7 ? 7 : q;
  endfunction

  // raw sample of one channel and row of the acquisition buffer, a fixed function of
  // its index so that any tap can be recomputed
  function automatic int raw_sample(int salt, int row, int channel, int index);
    bit [63:0] z;
    z = {16'(salt), 8'(row), 8'(channel), 32'(index)} + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    z = z ^ (z >> 31);
    return int'(sign_extend(longint'(z[11:0]), 12));
  endfunction

  typedef struct {
    int rises;
    int block_starts;
    int zone_starts;
    int consecutive;
    int late_beam_far;
    int earlier_beam[2];
    int falls;
    int jumps;
    int wraps;
  } step_count_t;

endpackage

module yucca_bf_tb;

  import bf_model_pkg::*;
  import yucca_bf_tb_pkg::*;

  logic         clk_core = 1'b0;
  logic         clk_ctrl = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_ctrl_n = 1'b0;
  logic [191:0] in_data = '0;
  logic         in_valid = 1'b0;
  logic         in_start = 1'b0;
  wire          in_ready;
  wire  [63:0]  out_data;
  wire          out_valid;
  wire          out_last;
  logic         out_ready = 1'b0;
  logic         ctrl_req = 1'b0;
  logic         ctrl_we = 1'b0;
  logic [11:0]  ctrl_addr = '0;
  logic [31:0]  ctrl_wdata = '0;
  wire          ctrl_ack;
  wire          ctrl_err;
  wire  [31:0]  ctrl_rdata;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  yucca_bf dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_ctrl   (clk_ctrl),
    .rst_ctrl_n (rst_ctrl_n),
    .in_data    (in_data),
    .in_valid   (in_valid),
    .in_start   (in_start),
    .in_ready   (in_ready),
    .out_data   (out_data),
    .out_valid  (out_valid),
    .out_last   (out_last),
    .out_ready  (out_ready),
    .ctrl_req   (ctrl_req),
    .ctrl_we    (ctrl_we),
    .ctrl_addr  (ctrl_addr),
    .ctrl_wdata (ctrl_wdata),
    .ctrl_ack   (ctrl_ack),
    .ctrl_err   (ctrl_err),
    .ctrl_rdata (ctrl_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // run options
  string test_name = "workload";
  int    seed = 1;
  real   period_ns = 0.941;

  bf_model  model = null;
  bf_random rng_test = null;
  bf_random rng_source = null;
  bf_random rng_sink = null;
  bf_random rng_data = null;
  bf_random rng_reader = null;
  int       lines = 8;
  int       lanes = 4;

  // clocks
  initial begin : core_clock
    real high_ns;
    real low_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns) clk_core = 1'b1;
      #(high_ns) clk_core = 1'b0;
    end
  end

  // 2.7 ns offset keeps the control edges off the core edges
  initial begin : control_clock
    #2.7;
    forever begin
      #5.0 clk_ctrl = 1'b1;
      #5.0 clk_ctrl = 1'b0;
    end
  end

  // failures

  int    failures = 0;
  string first_failure = "";
  bit    test_done = 0;

  function automatic void fail(string message);
    failures++;
    if (failures == 1)
      first_failure = message;
    if (failures <= 60)
      $display("%t ERROR %s", $realtime, message);
    else if (failures == 61)
      $display("%t ERROR further errors are counted but not printed", $realtime);
  endfunction

  function automatic void note(string message);
    $display("%t %s", $realtime, message);
  endfunction

  final begin
    if (!test_done)
      fail("run ended before the test sequence finished");
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d check(s) failed, first: %s", failures, first_failure);
      $display("BENCH FAIL");
    end
  end

  // rising edges after a reset input changes on which the logic enters or leaves reset
  localparam int CORE_RESET_EDGES = 4;
  localparam int CTRL_RESET_EDGES = 3;

  // core side state, kept by the core monitor

  longint core_cycle = 0;
  realtime last_core_rise = 0;
  int     core_low_edges = 0;
  int     core_high_edges = 0;
  bit     core_reset_acted = 0;
  bit     core_quiet = 0;
  bit     run_stopped = 0;
  int     core_reset_count = 0;
  bit     accepted_last_edge = 0;
  bit     out_waiting = 0;
  // E: the first core edge after the clk_ctrl edge that first samples ctrl_req at 1, and
  // whether a core edge fell on that clk_ctrl edge
  realtime req_sample_time = 0;
  bit     req_edge_pending = 0;
  longint req_edge = -1;
  bit     req_coincident = 0;
  bit [63:0] out_data_held = '0;
  bit     out_last_held = 0;
  longint last_accept_cycle = -100000;
  longint last_line_cycle = -100000;
  longint last_out_last_cycle = -100000;
  realtime last_out_last_time = 0;
  longint watchdog_cycles = 60000;

  longint beats_accepted = 0;
  longint line_beats_taken = 0;
  int     transmits_checked = 0;
  longint beats_unchecked = 0;

  bit     measuring = 0;
  longint measure_count = 0;
  longint measure_first = 0;
  longint measure_last = 0;

  longint start_offered_cycle = -1;
  longint start_accepted_cycle = -1;

  // beat timing of every transmit
  longint first_beat_cycle[int];
  longint last_beat_cycle[int];
  bf_transmit ended[int];

  // cycles that an offered beat has waited, leaving out the cycle after each accepted beat
  longint offer_wait = 0;
  longint offer_wait_longest = 0;

  longint test_start_cycle = 0;
  int     serial_base = 0;

  // scoreboard

  bf_line_record pending[$];

  function automatic string line_text(bit [63:0] word, int k);
    string text;
    text = "";
    for (int j = 0; j < 4; j++)
      if (4 * k + j < lines)
        text = {text, $sformatf(" L%0d=%0d", 4 * k + j, $signed(word[16 * j +: 16]))};
    return text;
  endfunction

  // the case of a directed test that a transmit belongs to, named with its mismatches
  string transmit_case[int];

  function automatic void report_mismatch(bf_line_record rec, int index, string what);
    int nb;
    int t;
    int k;
    string label;
    nb = model.beats_per_time;
    t = index / nb;
    k = index % nb;
    label = transmit_case.exists(rec.tx.serial) ? {" (", transmit_case[rec.tx.serial], ")"} : "";
    rec.mismatches++;
    if (rec.mismatches <= 6)
      fail($sformatf("%s: transmit %0d%s output time %0d beat %0d (core cycle %0d): expected %h last %0d (%s), got %h last %0d (%s)",
                     what, rec.tx.serial, label, t, k, rec.cycle[index],
                     rec.tx.expect_data[index], rec.tx.expect_last[index], line_text(rec.tx.expect_data[index], k),
                     rec.data[index], rec.last[index], line_text(rec.data[index], k)));
    else
      failures++;
  endfunction

  longint finish_cycle[int];
  // received line beats of finished transmits, kept where a test asks for them
  typedef bit [63:0] line_queue_t[$];
  bit          keep_lines = 0;
  line_queue_t kept_lines[int];

  function automatic void finish_record(bf_line_record rec);
    finish_cycle[rec.tx.serial] = core_cycle;
    if (keep_lines)
      kept_lines[rec.tx.serial] = rec.data;
    if (rec.mismatches > 6)
      note($sformatf("transmit %0d had %0d mismatching line beats in all", rec.tx.serial, rec.mismatches));
    rec.finished = 1;
    transmits_checked++;
    for (int i = 0; i < pending.size(); i++)
      if (pending[i] == rec) begin
        pending.delete(i);
        break;
      end
  endfunction

  function automatic void check_record(bf_line_record rec);
    int expected;
    expected = rec.tx.expected_beats();
    while (rec.checked < rec.data.size() && !rec.finished) begin
      if (rec.checked >= expected) begin
        fail($sformatf("transmit %0d: line beat %0d beyond its %0d expected beats (core cycle %0d)",
                       rec.tx.serial, rec.checked, expected, rec.cycle[rec.checked]));
        rec.checked++;
        continue;
      end
      if (rec.data[rec.checked] !== rec.tx.expect_data[rec.checked]
          || rec.last[rec.checked] !== rec.tx.expect_last[rec.checked])
        report_mismatch(rec, rec.checked, "line mismatch");
      if (rec.tx.expect_last[rec.checked] && rec.last[rec.checked] === 1'b1)
        model.transmit_sent(rec.cycle[rec.checked]);
      rec.checked++;
      if (rec.last[rec.checked - 1] && rec.checked < expected) begin
        fail($sformatf("transmit %0d: out_last after %0d of %0d line beats",
                       rec.tx.serial, rec.checked, expected));
        finish_record(rec);
      end
    end
    if (!rec.finished && rec.checked == expected && expected > 0)
      finish_record(rec);
  endfunction

  function automatic void sb_opened(bf_transmit tx);
    bf_line_record rec;
    rec = new(tx);
    pending.push_back(rec);
  endfunction

  function automatic void sb_closed(bf_transmit tx);
    foreach (pending[i])
      if (pending[i].tx == tx) begin
        if (tx.empty) begin
          if (pending[i].data.size() != 0)
            fail($sformatf("transmit %0d has no complete block but %0d line beats were sent for it",
                           tx.serial, pending[i].data.size()));
          transmits_checked++;
          pending.delete(i);
        end else begin
          check_record(pending[i]);
        end
        return;
      end
  endfunction

  function automatic void sb_line(bit [63:0] data, bit last);
    bf_line_record rec;
    line_beats_taken++;
    last_line_cycle = core_cycle;
    if (last) begin
      last_out_last_cycle = core_cycle;
      last_out_last_time = $realtime;
    end
    if (pending.size() == 0) begin
      fail($sformatf("line beat with no transmit held: data %h last %0d", data, last));
      return;
    end
    rec = pending[0];
    rec.data.push_back(data);
    rec.last.push_back(last);
    rec.cycle.push_back(core_cycle);
    if (rec.tx.closed) begin
      check_record(rec);
    end else if (last) begin
      fail($sformatf("out_last on a line beat of transmit %0d, which has not ended", rec.tx.serial));
      finish_record(rec);
    end
  endfunction

  // A core reset drops every held transmit. Beats already taken are still compared,
  // as far as the data that the design had received defines them.
  function automatic void sb_core_reset();
    bf_line_record rec;
    int unknown;
    while (pending.size() != 0) begin
      rec = pending[0];
      if (!rec.tx.closed)
        model.compute(rec.tx, rec.tx.depth - 1);
      unknown = 0;
      for (int i = 0; i < rec.data.size(); i++) begin
        if (i >= rec.tx.expected_beats()) begin
          fail($sformatf("transmit %0d: line beat %0d beyond its expected beats before the core reset",
                         rec.tx.serial, i));
          break;
        end
        if (!rec.tx.closed && !rec.tx.expect_known[i]) begin
          unknown++;
          continue;
        end
        if (rec.data[i] !== rec.tx.expect_data[i]
            || (rec.tx.closed && rec.last[i] !== rec.tx.expect_last[i]))
          report_mismatch(rec, i, "line mismatch before core reset");
      end
      if (unknown != 0) begin
        beats_unchecked += unknown;
        note($sformatf("transmit %0d: %0d line beats sent before the core reset read data that had not arrived",
                       rec.tx.serial, unknown));
      end
      pending.pop_front();
    end
  endfunction

  // beat source

  typedef struct packed {
    bit         start;
    bit [191:0] data;
  } beat_t;

  beat_t source_q[$];
  bit    source_taken = 0;
  int    source_gap = 0;
  int    source_mode = 0;
  int    pause_percent = 0;
  int    pause_max = 0;
  int    gap_pattern[$];
  int    gap_index = 0;
  bit    source_junk = 0;
  bit    source_hold = 0;
  bit    source_drop = 0;
  // a beat with in_start is not offered before this core cycle
  longint start_release = 0;

  function automatic int next_gap();
    int gap;
    case (source_mode)
      1: gap = rng_source.chance(pause_percent) ? rng_source.range(1, pause_max) : 0;
      2: begin
        gap = gap_pattern.size() != 0 ? gap_pattern[gap_index % gap_pattern.size()] : 0;
        gap_index++;
      end
      default: gap = 0;
    endcase
    return gap;
  endfunction

  always @(negedge clk_core) begin
    if (source_taken) begin
      source_taken = 0;
      if (source_q.size() != 0)
        void'(source_q.pop_front());
      in_valid = 1'b0;
      source_gap = next_gap();
    end
    if (source_drop) begin
      source_drop = 0;
      if (in_valid === 1'b1)
        source_q = source_q[0:0];
      else
        source_q.delete();
    end
    if (in_valid !== 1'b1) begin
      if (source_gap > 0) begin
        source_gap--;
      end else if (source_q.size() != 0 && !source_hold
                   && !(source_q[0].start && core_cycle + 1 < start_release)) begin
        in_data = source_q[0].data;
        in_start = source_q[0].start;
        in_valid = 1'b1;
        if (source_q[0].start)
          start_offered_cycle = core_cycle;
      end
      if (in_valid !== 1'b1) begin
        if (source_junk) begin
          for (int i = 0; i < 6; i++)
            in_data[32 * i +: 32] = rng_source.word();
          in_start = rng_source.chance(50);
        end else begin
          in_start = 1'b0;
        end
      end
    end
  end

  // line sink

  int sink_mode = 0;
  // mode 3 holds a line beat with out_last until it can be taken on this core edge
  longint sink_release = -1;
  int sink_stall_percent = 0;
  int sink_stall_max = 1;
  int sink_stall_left = 0;

  always @(negedge clk_core) begin
    case (sink_mode)
      1: begin
        if (sink_stall_left > 0) begin
          sink_stall_left--;
          out_ready = 1'b0;
        end else if (rng_sink.chance(sink_stall_percent)) begin
          sink_stall_left = rng_sink.range(1, sink_stall_max) - 1;
          out_ready = 1'b0;
        end else begin
          out_ready = 1'b1;
        end
      end
      2: out_ready = 1'b0;
      3: out_ready = !(out_valid === 1'b1 && out_last === 1'b1) || sink_release == core_cycle + 1;
      default: out_ready = 1'b1;
    endcase
  end

  // core monitor

  function automatic void handle_beat(bit [191:0] data, bit start);
    bf_transmit receiver;
    beats_accepted++;
    last_accept_cycle = core_cycle;
    if (measuring) begin
      if (measure_count == 0)
        measure_first = core_cycle;
      measure_last = core_cycle;
      measure_count++;
    end
    if (start)
      start_accepted_cycle = core_cycle;
    source_taken = 1;
    if (model == null) begin
      fail("beat accepted before the bench had read ID");
      return;
    end
    receiver = model.open_tx;
    model.accept_beat(data, start);
    if (start)
      receiver = model.opened_tx;
    if (receiver != null) begin
      if (start)
        first_beat_cycle[receiver.serial] = core_cycle;
      last_beat_cycle[receiver.serial] = core_cycle;
    end
    while (model.problems.size() != 0)
      fail(model.problems.pop_front());
    if (model.closed_tx != null) begin
      ended[model.closed_tx.serial] = model.closed_tx;
      sb_closed(model.closed_tx);
    end
    if (model.opened_tx != null)
      sb_opened(model.opened_tx);
  endfunction

  always @(posedge clk_core) begin : core_monitor
    bit accepted;
    bit taken;
    bit open_before;
    int open_serial;
    core_cycle++;
    last_core_rise = $realtime;
    if (req_edge_pending) begin
      if ($realtime > req_sample_time) begin
        req_edge = core_cycle;
        req_edge_pending = 0;
      end else begin
        req_coincident = 1;
      end
    end
    open_before = model != null && model.open_tx != null;
    open_serial = open_before ? model.open_tx.serial : -1;
    if (rst_core_n !== 1'b1) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_low_edges = 0;
      core_high_edges++;
    end
    accepted = in_valid === 1'b1 && in_ready === 1'b1;
    taken = out_valid === 1'b1 && out_ready === 1'b1;

    // outputs are judged only once the first reset has acted
    if (core_reset_acted) begin
      if ($isunknown(in_ready))
        fail("in_ready is unknown");
      if ($isunknown(out_valid))
        fail("out_valid is unknown");
      if ($isunknown(out_last))
        fail("out_last is unknown");

      if (accepted_last_edge && in_ready === 1'b1)
        fail("in_ready is high in the cycle after an accepted beat");

      if (out_waiting && core_low_edges == 0 && core_high_edges > 1) begin
        if (out_valid !== 1'b1)
          fail("out_valid fell before the line beat was taken");
        else if (out_data !== out_data_held || out_last !== out_last_held)
          fail($sformatf("line beat changed while waiting: %h last %0d became %h last %0d",
                         out_data_held, out_last_held, out_data, out_last));
      end

      if (core_quiet) begin
        if (in_ready !== 1'b0 || out_valid !== 1'b0) begin
          if (core_low_edges != 0)
            fail($sformatf("in_ready %b, out_valid %b sampled on rising edge %0d after rst_core_n fell, although the core enters reset on edge %0d",
                           in_ready, out_valid, core_low_edges, CORE_RESET_EDGES));
          else
            fail($sformatf("in_ready %b, out_valid %b after a core reset and before RUN is written to 1",
                           in_ready, out_valid));
        end
        if (accepted)
          source_taken = 1;
      end else begin
        if (run_stopped && accepted)
          fail("beat accepted after the write of RUN = 0 was acknowledged");
        if (taken && $isunknown(out_data))
          fail($sformatf("line beat taken with unknown bits: %h", out_data));
        if (accepted)
          handle_beat(in_data, in_start);
        if (taken)
          sb_line(out_data, out_last);
      end
    end

    // transfers up to the edge on which the core enters reset still count
    if (core_low_edges == CORE_RESET_EDGES) begin
      core_reset_acted = 1;
      core_quiet = 1;
      run_stopped = 0;
      core_reset_count++;
      if (model != null) begin
        sb_core_reset();
        model.core_reset();
      end
    end

    if (accepted || in_valid !== 1'b1) begin
      offer_wait = 0;
    end else if (!accepted_last_edge && core_low_edges == 0 && !core_quiet) begin
      offer_wait++;
      if (offer_wait > offer_wait_longest)
        offer_wait_longest = offer_wait;
    end

    holdoff_step(accepted && !core_quiet && core_reset_acted, open_before, open_serial);

    accepted_last_edge = accepted;
    out_waiting = out_valid === 1'b1 && out_ready !== 1'b1;
    out_data_held = out_data;
    out_last_held = out_last;

    if (core_cycle - test_start_cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d core cycles", test_name, core_cycle));
      $finish;
    end
  end

  // control monitor

  int      ctrl_low_edges = 0;
  int      ctrl_high_edges = 0;
  bit      ctrl_reset_acted = 0;
  int      ctrl_reset_count = 0;
  bit      ack_prev = 0;
  bit      req_prev = 0;
  bit      err_prev = 0;
  bit [31:0] rdata_prev = '0;

  always @(posedge clk_ctrl) begin : ctrl_monitor
    if (rst_ctrl_n !== 1'b1) begin
      ctrl_low_edges++;
      ctrl_high_edges = 0;
    end else begin
      ctrl_low_edges = 0;
      ctrl_high_edges++;
    end
    if (ctrl_low_edges == CTRL_RESET_EDGES) begin
      ctrl_reset_acted = 1;
      ctrl_reset_count++;
    end

    if (ctrl_reset_acted) begin
      if ($isunknown(ctrl_ack))
        fail("ctrl_ack is unknown");
      if ($isunknown(ctrl_err))
        fail("ctrl_err is unknown");
    end

    if (ctrl_low_edges > CTRL_RESET_EDGES) begin
      if (ctrl_ack !== 1'b0 || ctrl_err !== 1'b0)
        fail("ctrl_ack or ctrl_err is high while the control side is in reset");
    end else if (ctrl_low_edges == 0 && ctrl_high_edges > 3) begin
      if (ack_prev && ctrl_ack === 1'b1 && (ctrl_err !== err_prev || ctrl_rdata !== rdata_prev))
        fail($sformatf("ctrl_err or ctrl_rdata changed while ctrl_ack is high: %0d %h became %0d %h",
                       err_prev, rdata_prev, ctrl_err, ctrl_rdata));
      if (ack_prev && req_prev && ctrl_req === 1'b1 && ctrl_ack !== 1'b1)
        fail("ctrl_ack fell while ctrl_req is still high");
      if (!ack_prev && ctrl_ack === 1'b1 && !req_prev && ctrl_req !== 1'b1)
        fail("ctrl_ack rose without a request");
      if (ctrl_ack === 1'b1 && $isunknown(ctrl_rdata))
        fail("ctrl_rdata is unknown while ctrl_ack is high");
    end

    if (ctrl_req === 1'b1 && !req_prev) begin
      req_sample_time = $realtime;
      req_edge = -1;
      req_edge_pending = 1;
      req_coincident = last_core_rise == $realtime;
    end

    ack_prev = ctrl_ack === 1'b1;
    req_prev = ctrl_req === 1'b1;
    err_prev = ctrl_err === 1'b1;
    rdata_prev = ctrl_rdata;
  end

  // Steering writes as seen at the register port: the core cycle on which ctrl_req rose
  // and the one on which ctrl_ack rose. A write is in progress at the core from some
  // cycles after the first until some cycles after the second.
  typedef struct {
    longint req;
    longint ack;
    bit     acked;
    bit     closed;
  } steer_window_t;

  steer_window_t steer_windows[$];
  bit      req_is_steer = 0;
  longint  last_steer_ack_cycle = -100000;

  // Steering writes take effect in the model when ctrl_ack rises, which is the event of
  // the Steering rule. reg_access arms this with the write on offer.
  bit        ack_take_armed = 0;
  int        ack_take_addr = 0;
  bit [31:0] ack_take_data = '0;
  int        ack_take_resets = 0;
  bit        ack_take_done = 0;
  longint    ack_take_cycle = -1;

  always @(posedge ctrl_ack) begin
    #0;
    if (req_is_steer && steer_windows.size() != 0 && !steer_windows[$].acked && !steer_windows[$].closed) begin
      steer_windows[$].ack = core_cycle;
      steer_windows[$].acked = 1;
      last_steer_ack_cycle = core_cycle;
    end
    if (ack_take_armed && !ack_take_done && model != null && ctrl_req === 1'b1 && ctrl_err === 1'b0
        && rst_ctrl_n === 1'b1 && ctrl_low_edges == 0 && core_low_edges == 0
        && core_reset_count + ctrl_reset_count == ack_take_resets) begin
      model.write_register(ack_take_addr, ack_take_data);
      ack_take_done = 1;
      ack_take_cycle = core_cycle;
    end
  end

  // Hold-off monitor (Beat bus, Hold-off). A hold-off is a run of cycles in which a beat
  // waits with in_ready 0, leaving out the cycle after an accepted beat. It is measured
  // for every beat on offer, and judged only where every cycle of the wait had RUN at 1,
  // both sides out of reset and no cycle of out_ready at 0 since the core was last empty.
  localparam int HOLD_TRANSMIT = 0;
  localparam int HOLD_START    = 1;
  localparam int HOLD_STEER    = 2;
  localparam int HOLD_EARLY    = 3;
  localparam int HOLD_ORPHAN   = 4;
  localparam int HOLD_CLASSES  = 5;

  string  hold_name[HOLD_CLASSES] = '{"transmit", "start", "steer", "early", "orphan"};

  // bounds of the Hold-off table; each can be lowered by a plusarg to show the check
  int     hold_bound_transmit = 0;
  int     hold_bound_transmit_idle = 1;
  int     hold_bound_start = 0;
  int     hold_bound_steer = 64;
  int     hold_bound_steer_ack = 32;
  int     hold_bound_early = -1;
  // Cycles after ctrl_ack rises in which the core may still see a steering write in
  // progress. The ports do not show when the withdrawal reaches the core; the table
  // allows 32 cycles after ctrl_ack, so an in_start that arrives up to then is judged as
  // meeting the write (bounded by ctrl_ack + 32), and one that arrives later must not wait.
  int     hold_steer_tail = 32;
  // cycles after the last line beat of the transmit before the early-ended one in which
  // in_ready may still be 0
  int     hold_early_slack = 4;

  longint hold_max[HOLD_CLASSES];
  longint hold_count[HOLD_CLASSES];
  longint hold_nonzero[HOLD_CLASSES];
  longint hold_section_max[HOLD_CLASSES];
  longint hold_section_count[HOLD_CLASSES];
  longint hold_unjudged = 0;
  longint hold_failed[HOLD_CLASSES];
  int     hold_verbose = 20;

  // the beat on offer
  bit     hw_active = 0;
  longint hw_arrival = 0;
  int     hw_cycles = 0;
  bit     hw_ok = 0;
  bit     hw_start = 0;
  bit     hw_after_idle = 0;
  int     hw_prior = -1;
  int     hw_held = 0;

  // last in_start beat judged, for the tests
  longint hold_last_start_arrival = -1;
  longint hold_last_start_accept = -1;
  int     hold_last_start_cycles = -1;
  int     hold_last_start_class = -1;

  longint out_stall_cycle = -1;
  longint core_empty_cycle = 0;
  bit     run_write_pending = 0;

  initial begin
    for (int i = 0; i < HOLD_CLASSES; i++) begin
      hold_max[i] = 0;
      hold_count[i] = 0;
      hold_nonzero[i] = 0;
      hold_section_max[i] = 0;
      hold_section_count[i] = 0;
      hold_failed[i] = 0;
    end
    void'($value$plusargs("holdoff_transmit=%d", hold_bound_transmit));
    void'($value$plusargs("holdoff_transmit_idle=%d", hold_bound_transmit_idle));
    void'($value$plusargs("holdoff_start=%d", hold_bound_start));
    void'($value$plusargs("holdoff_steer=%d", hold_bound_steer));
    if ($value$plusargs("holdoff_steer_ack=%d", hold_bound_steer_ack))
      hold_steer_tail = hold_bound_steer_ack;
    void'($value$plusargs("holdoff_early=%d", hold_bound_early));
  end

  function automatic bit holdoff_judged_cycle();
    return model != null && model.run && !run_write_pending && core_reset_acted && !core_quiet
           && core_low_edges == 0 && rst_ctrl_n === 1'b1 && ctrl_low_edges == 0
           && ctrl_high_edges >= CTRL_RESET_EDGES && out_stall_cycle <= core_empty_cycle;
  endfunction

  // judges the wait of a beat accepted on this edge; open_before tells whether a
  // transmit was open before it
  function automatic void holdoff_judge(bit open_before, int open_serial);
    int     cls;
    longint accept_at;
    longint first;
    longint last;
    longint last_ack;
    bit     steer;
    bit     steer_unacked;
    bit     early_held;
    int     prior;
    bit     ok;
    string  why;
    accept_at = core_cycle;
    last = accept_at - 1;
    first = accept_at - hw_cycles;
    // steering writes in progress during the wait (or at the arrival of a beat that
    // did not wait)
    steer = 0;
    steer_unacked = 0;
    last_ack = -1;
    if (hw_start) begin
      longint span_from;
      longint span_to;
      span_from = hw_cycles > 0 ? first : hw_arrival;
      span_to = hw_cycles > 0 ? last : hw_arrival;
      foreach (steer_windows[i]) begin
        longint span_end;
        if (steer_windows[i].acked)
          span_end = steer_windows[i].ack + hold_steer_tail;
        else if (steer_windows[i].closed)
          span_end = steer_windows[i].ack;
        else
          span_end = accept_at + 1;
        if (steer_windows[i].req <= span_to && span_end >= span_from) begin
          steer = 1;
          if (steer_windows[i].acked && steer_windows[i].ack < accept_at) begin
            if (steer_windows[i].ack > last_ack)
              last_ack = steer_windows[i].ack;
          end else begin
            steer_unacked = 1;
          end
        end
      end
    end
    // the transmit before the one that this in_start ends early (the one held besides
    // it when the beat arrived; an empty transmit is never held)
    prior = -1;
    early_held = 0;
    if (hw_start && open_before && hw_prior >= 0 && last_beat_cycle.exists(hw_prior)) begin
      prior = hw_prior;
      early_held = 1;
    end

    if (!hw_start)
      cls = open_before ? HOLD_TRANSMIT : HOLD_ORPHAN;
    else if (open_before && (early_held || !steer))
      cls = HOLD_EARLY;
    else if (steer)
      cls = HOLD_STEER;
    else
      cls = HOLD_START;

    // the wait is within bounds if any case that applies allows it
    ok = 0;
    why = "";
    case (cls)
      HOLD_TRANSMIT: ok = hw_cycles <= (hw_after_idle ? hold_bound_transmit_idle : hold_bound_transmit);
      HOLD_ORPHAN:   ok = 1;
      default:       ok = hw_cycles <= hold_bound_start;
    endcase
    if (steer) begin
      if (hw_cycles <= hold_bound_steer && (last_ack < 0 || steer_unacked || last - last_ack <= hold_bound_steer_ack))
        ok = 1;
      why = $sformatf("; steering write in progress, last ctrl_ack rose at cycle %0d (%0d hold-off cycles after it)",
                      last_ack, last_ack < 0 ? 0 : last - last_ack);
    end
    if (early_held) begin
      longint limit;
      limit = last_beat_cycle[prior] + (hold_bound_early >= 0 ? hold_bound_early : 24 * (model.burst_len + 64));
      if (finish_cycle.exists(prior) && finish_cycle[prior] + hold_early_slack < limit)
        limit = finish_cycle[prior] + hold_early_slack;
      if (last <= limit)
        ok = 1;
      why = {why, $sformatf("; transmit %0d held before the early-ended one: last beat at cycle %0d (%0d cycles before the last hold-off cycle), last line beat at cycle %s",
                            prior, last_beat_cycle[prior], last - last_beat_cycle[prior],
                            finish_cycle.exists(prior) ? $sformatf("%0d", finish_cycle[prior]) : "(not yet)")};
    end

    hold_count[cls]++;
    hold_section_count[cls]++;
    if (hw_cycles > 0)
      hold_nonzero[cls]++;
    if (hw_cycles > hold_max[cls])
      hold_max[cls] = hw_cycles;
    if (hw_cycles > hold_section_max[cls])
      hold_section_max[cls] = hw_cycles;
    if (hw_start) begin
      hold_last_start_arrival = hw_arrival;
      hold_last_start_accept = accept_at;
      hold_last_start_cycles = hw_cycles;
      hold_last_start_class = cls;
    end
    if (hold_verbose > 0 && hw_cycles > 0 && (cls == HOLD_STEER || cls == HOLD_EARLY || cls == HOLD_START)) begin
      hold_verbose--;
      note($sformatf("hold-off (%s) of %0d cycles: beat offered at cycle %0d, accepted at %0d%s",
                     hold_name[cls], hw_cycles, hw_arrival, accept_at, why));
    end
    if (!ok) begin
      hold_failed[cls]++;
      fail($sformatf("hold-off (%s) of %0d cycles beyond the Hold-off table: %sbeat offered at cycle %0d (%0d transmits held), accepted at cycle %0d%s",
                     hold_name[cls], hw_cycles, hw_start ? "in_start " : "", hw_arrival, hw_held, accept_at, why));
    end
  endfunction

  // called by the core monitor on every rising edge, after the beat has been handled
  function automatic void holdoff_step(bit accepted, bit open_before, int open_serial);
    if (out_ready !== 1'b1 && core_reset_acted)
      out_stall_cycle = core_cycle;
    if (model != null && model.open_tx == null && pending.size() == 0)
      core_empty_cycle = core_cycle;
    while (steer_windows.size() > 64)
      void'(steer_windows.pop_front());
    if (in_valid !== 1'b1 || core_low_edges != 0 || core_quiet) begin
      if (hw_active && hw_ok)
        hold_unjudged++;
      hw_active = 0;
      return;
    end
    if (!hw_active) begin
      hw_active = 1;
      hw_arrival = core_cycle;
      hw_cycles = 0;
      hw_ok = 1;
      hw_start = in_start === 1'b1;
      hw_after_idle = !accepted_last_edge;
      // a transmit still held besides the open one, which an early-ending in_start waits for
      hw_prior = -1;
      hw_held = pending.size();
      if (model != null && model.open_tx != null)
        foreach (pending[i])
          if (pending[i].tx != model.open_tx && pending[i].tx.closed) begin
            hw_prior = pending[i].tx.serial;
            break;
          end
    end
    if (!holdoff_judged_cycle())
      hw_ok = 0;
    if (!accepted) begin
      if (!accepted_last_edge)
        hw_cycles++;
      return;
    end
    if (hw_ok)
      holdoff_judge(open_before, open_serial);
    else
      hold_unjudged++;
    hw_active = 0;
  endfunction

  function automatic void holdoff_section_start();
    for (int i = 0; i < HOLD_CLASSES; i++) begin
      hold_section_max[i] = 0;
      hold_section_count[i] = 0;
    end
  endfunction

  function automatic void holdoff_section_report(string what);
    string text;
    text = "";
    for (int i = 0; i < HOLD_CLASSES; i++)
      if (hold_section_count[i] != 0)
        text = {text, $sformatf(" %s max %0d (%0d beats)", hold_name[i], hold_section_max[i], hold_section_count[i])};
    note($sformatf("holdoff %s:%s", what, text));
  endfunction

  // The sequencer sets the next values of the register port and reset inputs, and
  // these blocks apply them on falling edges. Inputs written straight from class
  // tasks left the design's address decode stale in Verilator.
  bit        next_req = 0;
  bit        next_we = 0;
  bit [11:0] next_addr = '0;
  bit [31:0] next_wdata = '0;
  bit        next_rst_core_n = 0;
  bit        next_rst_ctrl_n = 0;

  always @(negedge clk_ctrl) begin
    if (ctrl_req !== 1'b1 && next_req) begin
      req_is_steer = next_we && model != null && model.reg_kind(int'(next_addr)) == KIND_STEERING;
      if (req_is_steer)
        steer_windows.push_back('{req: core_cycle, ack: 0, acked: 0, closed: 0});
    end else if (ctrl_req === 1'b1 && !next_req) begin
      if (req_is_steer && steer_windows.size() != 0 && !steer_windows[$].acked) begin
        steer_windows[$].closed = 1;
        steer_windows[$].ack = core_cycle;
      end
      req_is_steer = 0;
    end
    ctrl_req = next_req;
    ctrl_we = next_we;
    ctrl_addr = next_addr;
    ctrl_wdata = next_wdata;
    rst_ctrl_n = next_rst_ctrl_n;
  end

  always @(negedge clk_core)
    rst_core_n = next_rst_core_n;

  // register port

  bit      ctrl_lock = 0;
  realtime request_time = 0;
  realtime last_ack_time = 0;

  typedef enum int {CORE_IDLE, CORE_BUSY, CORE_UNSURE} core_state_t;

  // Lag of TX_COUNT behind the line bus in core cycles. A read includes the last line
  // beats taken up to edge E + 3 - lag. +tx_count_lag=N moves the boundary to show the check.
  int        tx_count_lag = 2;
  longint    tx_count_reads = 0;
  longint    tx_count_coincident = 0;
  longint    tx_read_edge = -1;
  bit [15:0] tx_read_value = '0;

  function automatic string edge_name(longint offset);
    return offset >= 0 ? $sformatf("E+%0d", offset) : $sformatf("E%0d", offset);
  endfunction

  function automatic string sent_near(longint decode);
    string text;
    text = "";
    foreach (model.sent_cycle[i])
      if (model.sent_cycle[i] >= decode - 8 && model.sent_cycle[i] <= decode + 8)
        text = {text, $sformatf(" %0d (%s)", model.sent_cycle[i], edge_name(model.sent_cycle[i] - decode))};
    if (text == "")
      text = " none within 8 cycles";
    return text;
  endfunction

  function automatic void check_tx_count(bit [31:0] rdata, string what);
    longint    boundary;
    bit [15:0] low;
    bit [15:0] high;
    bit [15:0] expected;
    string     phase;
    tx_count_reads++;
    tx_read_edge = req_edge;
    tx_read_value = rdata[15:0];
    if (req_edge < 0) begin
      fail($sformatf("%s: no core edge was seen after ctrl_req rose", what));
      return;
    end
    if (rdata[31:16] !== '0)
      fail($sformatf("%s returned %h, whose bits 31:16 must be 0", what, rdata));
    boundary = req_edge + 3 - tx_count_lag;
    expected = model.tx_count_at(boundary);
    if (req_coincident) begin
      // clk_ctrl and clk_core rose in the same time step: the beats next to the boundary
      // may fall on either side
      tx_count_coincident++;
      low = model.tx_count_at(boundary - 1);
      high = model.tx_count_at(boundary + 1);
      if (16'(rdata[15:0] - low) <= 16'(high - low))
        return;
    end else if (rdata[15:0] === expected) begin
      return;
    end
    phase = "";
    if (req_coincident)
      phase = " (clocks coincide)";
    fail($sformatf("%s returned %0d, expected %0d: ctrl_req first sampled at %0.3f ns, E = core edge %0d%s, last line beats taken at core edges%s",
                   what, rdata[15:0], expected, req_sample_time, req_edge, phase, sent_near(req_edge)));
  endfunction

  function automatic core_state_t core_state();
    if (model == null)
      return CORE_UNSURE;
    if (model.open_tx != null || pending.size() != 0)
      return CORE_BUSY;
    if (core_cycle - last_accept_cycle < 64 || core_cycle - last_line_cycle < 32 || core_low_edges != 0)
      return CORE_UNSURE;
    return CORE_IDLE;
  endfunction

  function automatic bit flags_quiet();
    return source_q.size() == 0 && in_valid !== 1'b1 && core_cycle - last_accept_cycle > 64;
  endfunction

  // tables and settings

  // Random values are drawn one statement at a time, because simulators evaluate the
  // arguments of a call in different orders. Where a call once took several, they are
  // drawn last argument first, as Verilator evaluated them, so its runs are unchanged.

  // Focusing profiles that look like a real aperture: a delay that grows towards the
  // edges and flattens with depth, with a start and slope fitted for each zone.
  function automatic real aperture_delay(real curvature, real element, real base, int t);
    return base + curvature * (element - 7.5) * (element - 7.5) / (1.0 + real'(t) / 180.0);
  endfunction

  function automatic void realistic_entries(int z, int zone_len, output bit [20:0] entry[33]);
    real d0;
    real d1;
    real curvature;
    real base;
    int start;
    int slope;
    for (int j = 0; j < 33; j++)
      entry[j] = '0;
    for (int j = 0; j < 32; j++) begin
      curvature = j < 16 ? 0.11 : 0.09;
      base = j < 16 ? 2.0 + 0.37 * real'(j) : 6.0 + 0.8 * real'(j - 16);
      d0 = aperture_delay(curvature, real'(j % 16), base, z * zone_len);
      d1 = aperture_delay(curvature, real'(j % 16), base, (z + 1) * zone_len);
      start = clamp(int'(d0 * 8.0), 0, 4095);
      slope = clamp(int'((d1 - d0) * 1024.0 / real'(zone_len)), -256, 255);
      entry[j] = profile_entry(start, slope);
    end
    slope = rng_test.range(-256, 255);
    start = rng_test.range(-16, 16);
    entry[32] = profile_entry(start, slope);
  endfunction

  function automatic bit [27:0] realistic_windows(int z);
    int row_centre;
    int row_width;
    int col_centre;
    int col_width;
    col_width = clamp(8 + z / 3 + rng_test.range(0, 6), 1, 22);
    col_centre = 8 + rng_test.range(-1, 1);
    row_width = clamp(10 + z / 2 + rng_test.range(0, 4), 1, 22);
    row_centre = 8 + rng_test.range(-1, 1);
    return zone_entry(row_centre, row_width, col_centre, col_width);
  endfunction

  function automatic void random_entries(output bit [20:0] entry[33]);
    int start;
    int slope;
    for (int j = 0; j < 33; j++) begin
      slope = rng_test.range(-256, 255);
      start = rng_test.range(0, 4095);
      entry[j] = profile_entry(start, slope);
    end
    for (int r = 16; r < 32; r++) begin
      slope = rng_test.range(-256, 255);
      start = rng_test.range(0, 400);
      entry[r] = profile_entry(start, slope);
    end
    entry[32] = profile_entry(rng_test.range(-64, 64), 0);
  endfunction

  function automatic bit [27:0] random_windows();
    int row_centre;
    int row_width;
    int col_centre;
    int col_width;
    col_width = rng_test.range(0, 40);
    col_centre = rng_test.range(-4, 20);
    row_width = rng_test.range(0, 40);
    row_centre = rng_test.range(-4, 20);
    return zone_entry(row_centre, row_width, col_centre, col_width);
  endfunction

  // A distinct field for every register, with the sign bit set on the first pass and
  // clear on the second. Bits above the field carry junk, which must read back as 0.
  function automatic bit [31:0] steering_value(int addr, int index, int pass);
    int width;
    bit [31:0] field_mask;
    bit [31:0] value;
    if (addr == ADDR_ROW_WIN_OFF || addr == ADDR_COL_WIN_OFF)
      width = 8;
    else if (addr == ADDR_AZ_STEP || addr == ADDR_AZ_STEP + 1 || addr >= ADDR_EL_STEP)
      width = 16;
    else
      width = 20;
    field_mask = (32'd1 << width) - 1;
    value = 32'(index + 1) * 32'h0001_1111 ^ (pass == 0 ? 32'h0 : 32'h000A_AAAA);
    value = value & (field_mask >> 1);
    if (pass == 0)
      value = value | (32'd1 << (width - 1));
    return value | (rng_test.word() & ~field_mask);
  endfunction

  function automatic int gcd(int a, int b);
    while (b != 0) begin
      int r;
      r = a % b;
      a = b;
      b = r;
    end
    return a;
  endfunction

  // stimulus

  localparam int STYLE_ECHO = 0;
  localparam int STYLE_FULL = 1;
  localparam int STYLE_EXTREME = 2;

  real echo_phase = 0.0;

  function automatic bit [191:0] make_beat(int style, int row, int t);
    bit [191:0] data;
    real envelope;
    real value;
    int sample;
    for (int c = 0; c < 16; c++) begin
      case (style)
        STYLE_FULL:
          sample = rng_data.range(-2048, 2047);
        STYLE_EXTREME: begin
          case (rng_data.range(0, 3))
            0: sample = -2048;
            1: sample = 2047;
            2: sample = rng_data.range(-8, 8);
            default: sample = rng_data.range(-2048, 2047);
          endcase
        end
        default: begin
          envelope = 1900.0 / (1.0 + real'(t) / 300.0) + 90.0;
          value = envelope * $sin(2.0 * 3.14159265 * (0.16 * real'(t) + 0.021 * real'(c * c + row * row)) + echo_phase)
                  + real'(rng_data.range(-40, 40));
          sample = clamp(int'(value), -2048, 2047);
        end
      endcase
      data[12 * c +: 12] = 12'(sample);
    end
    return data;
  endfunction

  class bench;

    task abort_run(string message);
      fail(message);
      $finish;
    endtask

    // waits until the drivers have applied the next values
    task settle_ctrl();
      @(negedge clk_ctrl);
      #0.001;
    endtask

    task settle_core();
      @(negedge clk_core);
      #0.001;
    endtask

    task ctrl_raise(bit we, bit [11:0] addr, bit [31:0] data);
      next_we = we;
      next_addr = addr;
      next_wdata = data;
      next_req = 1'b1;
      settle_ctrl();
      request_time = $realtime;
    endtask

    task ctrl_wait_ack(int limit, output bit seen, output bit err, output bit [31:0] rdata,
                       output int edges);
      seen = 0;
      err = 0;
      rdata = '0;
      edges = 0;
      while (edges < limit) begin
        @(posedge clk_ctrl);
        edges++;
        if (ctrl_ack === 1'b1) begin
          seen = 1;
          last_ack_time = $realtime;
          err = ctrl_err === 1'b1;
          rdata = ctrl_rdata;
          break;
        end
      end
    endtask

    task ctrl_drop();
      int edges;
      next_req = 1'b0;
      next_we = 1'b0;
      settle_ctrl();
      edges = 0;
      while (edges < 20) begin
        @(posedge clk_ctrl);
        edges++;
        if (ctrl_ack === 1'b0)
          break;
      end
      if (ctrl_ack !== 1'b0)
        fail("ctrl_ack stayed high for 20 control cycles after ctrl_req fell");
    endtask

    // A register access with its expected answer taken from the model and the core state.
    task reg_access(bit we, int addr, bit [31:0] wdata, output bit err, output bit [31:0] rdata);
      reg_kind_t   kind;
      core_state_t state_before;
      core_state_t state_after;
      bit          seen;
      int          edges;
      int          resets;
      bit          must_accept;
      bit          must_refuse;
      bit          quiet;
      bit [31:0]   value;
      bit [31:0]   mask;
      bit          known;
      string       what;

      while (ctrl_lock)
        @(posedge clk_ctrl);
      ctrl_lock = 1;
      kind = model.reg_kind(addr);
      if (we)
        what = $sformatf("write of 0x%03h", addr);
      else
        what = $sformatf("read of 0x%03h", addr);
      resets = core_reset_count + ctrl_reset_count;
      if (we && kind == KIND_CTRL && wdata[0]) begin
        core_quiet = 0;
        run_stopped = 0;
      end
      quiet = flags_quiet();
      state_before = core_state();
      // a steering write enters the model when ctrl_ack rises
      ack_take_armed = we && kind == KIND_STEERING;
      ack_take_addr = addr;
      ack_take_data = wdata;
      ack_take_resets = resets;
      ack_take_done = 0;
      if (we && kind == KIND_CTRL)
        run_write_pending = 1;
      ctrl_raise(we, 12'(addr), wdata);
      ctrl_wait_ack(200, seen, err, rdata, edges);
      state_after = core_state();
      quiet = quiet && flags_quiet();
      if (!seen) begin
        ctrl_lock = 0;
        abort_run($sformatf("%s: no ctrl_ack within 200 control cycles", what));
      end
      ctrl_drop();
      ack_take_armed = 0;
      ctrl_lock = 0;
      if (core_reset_count + ctrl_reset_count != resets || core_low_edges != 0) begin
        run_write_pending = 0;
        return;
      end

      // answer time
      if (kind == KIND_ID || kind == KIND_STATUS || kind == KIND_UNMAPPED) begin
        if (edges > 5)
          fail($sformatf("%s answered after %0d control cycles, more than 4", what, edges - 1));
      end else if (period_ns <= 0.95 && edges > 17) begin
        fail($sformatf("%s answered after %0d control cycles, more than 16", what, edges - 1));
      end

      must_accept = 0;
      must_refuse = 0;
      case (kind)
        KIND_ID, KIND_STATUS: begin
          must_refuse = we;
          must_accept = !we;
        end
        KIND_UNMAPPED:
          must_refuse = 1;
        KIND_CTRL, KIND_FLAGS, KIND_STEERING:
          must_accept = 1;
        KIND_TX_COUNT: begin
          must_refuse = we;
          must_accept = !we;
        end
        default: begin
          if (model.run || (state_before == CORE_BUSY && state_after == CORE_BUSY))
            must_refuse = 1;
          else if (we && kind == KIND_CONFIG && !model.config_value_ok(addr, wdata))
            must_refuse = 1;
          else if (state_before == CORE_IDLE && state_after == CORE_IDLE)
            must_accept = 1;
        end
      endcase
      if (must_accept && err)
        fail($sformatf("%s (data %h) refused with ctrl_err", what, wdata));
      if (must_refuse && !err)
        fail($sformatf("%s (data %h) accepted, expected ctrl_err", what, wdata));
      if ((err || we) && rdata !== '0)
        fail($sformatf("%s: ctrl_rdata is %h, expected 0 for a write or a refused access", what, rdata));

      if (!err && we) begin
        if (kind == KIND_CTRL && !wdata[0])
          run_stopped = 1;
        if (kind == KIND_STEERING && ack_take_done) begin
          // taken when ctrl_ack rose
        end else if (kind == KIND_STEERING) begin
          fail($sformatf("%s was answered without ctrl_err but not taken when ctrl_ack rose", what));
          model.write_register(addr, wdata);
        end else if (kind != KIND_FLAGS || quiet) begin
          model.write_register(addr, wdata);
        end
      end
      if (kind == KIND_STEERING && ack_take_done && err)
        fail($sformatf("%s: bench took the write at ctrl_ack, but ctrl_err was 1", what));
      run_write_pending = 0;
      if (!err && !we && kind != KIND_STATUS && (kind != KIND_FLAGS || quiet)) begin
        model.read_register(addr, value, mask, known);
        if (known && (rdata & mask) !== (value & mask))
          fail($sformatf("%s returned %h, expected %h", what, rdata, value));
      end
      if (!err && !we && kind == KIND_TX_COUNT)
        check_tx_count(rdata, what);
    endtask

    task reg_write(int addr, bit [31:0] data);
      bit err;
      bit [31:0] rdata;
      reg_access(1, addr, data, err, rdata);
    endtask

    task reg_read(int addr, output bit [31:0] rdata);
      bit err;
      reg_access(0, addr, '0, err, rdata);
    endtask

    task reg_write_err(int addr, bit [31:0] data, output bit err);
      bit [31:0] rdata;
      reg_access(1, addr, data, err, rdata);
    endtask

    // a write that the test needs to land
    task reg_write_ok(int addr, bit [31:0] data);
      bit err;
      bit [31:0] rdata;
      reg_access(1, addr, data, err, rdata);
      if (err)
        abort_run($sformatf("write of 0x%03h was refused where the sequence needs it", addr));
    endtask

    task check_flags(bit [2:0] expected, string where);
      bit [31:0] rdata;
      reg_read(ADDR_FLAGS, rdata);
      if (rdata[2:0] !== expected)
        fail($sformatf("%s: FLAGS read %b, expected %b", where, rdata[2:0], expected));
    endtask

    task clear_flags();
      reg_write(ADDR_FLAGS, 32'h7);
      model.flags = '0;
    endtask

    task write_profile_word(int s, int w, bit [63:0] word);
      for (int h = 0; h < 2; h++)
        if (model.profile_known[s][w][h] != 1'b1 || model.profile[s][w][32 * h +: 32] != word[32 * h +: 32])
          reg_write_ok(ADDR_PROFILE + 512 * s + 2 * w + h, word[32 * h +: 32]);
    endtask

    task load_zone(int z, bit [20:0] entry[33], bit [27:0] windows);
      bit [63:0] word;
      int j;
      for (int offset = 0; offset < 4; offset++)
        for (int s = 0; s < 3; s++) begin
          if (offset == 3 && s == 2)
            continue;
          word = model.profile[s][4 * z + offset];
          for (int i = 0; i < 3; i++) begin
            j = 9 * offset + 3 * s + i;
            word[21 * i +: 21] = j <= 32 ? entry[j] : 21'b0;
          end
          word[63] = 1'b0;
          write_profile_word(s, 4 * z + offset, word);
        end
      if (!model.zone_known[z] || model.zone_word[z] != windows)
        reg_write_ok(ADDR_ZONE + z, {4'b0, windows});
    endtask

    task load_realistic_zones(int first, int count, int zone_len);
      bit [20:0] entry[33];
      for (int z = first; z < first + count; z++) begin
        realistic_entries(z, zone_len, entry);
        load_zone(z, entry, realistic_windows(z));
      end
    endtask

    task load_random_zones(int first, int count);
      bit [20:0] entry[33];
      for (int z = first; z < first + count; z++) begin
        random_entries(entry);
        load_zone(z, entry, random_windows());
      end
    endtask

    // Writes the three configuration registers in an order that every step allows.
    task configure(int burst, int depth, int zone_len);
      int common;
      if (model.depth % burst != 0 || model.zone_len % burst != 0) begin
        if (depth % model.burst_len == 0 && zone_len % model.burst_len == 0) begin
          reg_write_ok(ADDR_DEPTH, depth);
          reg_write_ok(ADDR_ZONE_LEN, zone_len);
        end else begin
          common = model.burst_len / gcd(model.burst_len, burst) * burst;
          reg_write_ok(ADDR_DEPTH, common);
          reg_write_ok(ADDR_ZONE_LEN, common);
        end
      end
      if (model.burst_len != burst)
        reg_write_ok(ADDR_BURST_LEN, burst);
      if (model.depth != depth)
        reg_write_ok(ADDR_DEPTH, depth);
      if (model.zone_len != zone_len)
        reg_write_ok(ADDR_ZONE_LEN, zone_len);
    endtask

    task set_run(bit value);
      reg_write_ok(ADDR_CTRL, {31'b0, value});
    endtask

    task write_steering(int az_off0, int az_off1, int az_step0, int az_step1,
                        int row_off, int col_off, int el_base, int el_spacing, int el_step);
      reg_write(ADDR_AZ_OFF, az_off0);
      reg_write(ADDR_AZ_OFF + 1, az_off1);
      reg_write(ADDR_AZ_STEP, az_step0);
      reg_write(ADDR_AZ_STEP + 1, az_step1);
      reg_write(ADDR_ROW_WIN_OFF, row_off);
      reg_write(ADDR_COL_WIN_OFF, col_off);
      for (int e = 0; e < lanes; e++) begin
        reg_write(ADDR_EL_OFF + e, el_base + e * el_spacing);
        reg_write(ADDR_EL_STEP + e, el_step * (e - lanes / 2));
      end
    endtask

    task random_steering();
      int az;
      int az_other;
      int az_step0;
      int az_step1;
      int row_off;
      int col_off;
      int el_base;
      int el_spacing;
      int el_step;
      az = rng_test.range(-4096, 4096);
      el_step = rng_test.range(-200, 200);
      el_spacing = rng_test.range(0, 2048);
      el_base = rng_test.range(0, 12288);
      col_off = rng_test.range(-3, 3);
      row_off = rng_test.range(-3, 3);
      az_step1 = rng_test.range(-90, 90);
      az_step0 = rng_test.range(-90, 90);
      az_other = az + rng_test.range(-1536, 1536);
      write_steering(az, az_other, az_step0, az_step1, row_off, col_off, el_base, el_spacing, el_step);
    endtask

    // Queues the beats of one transmit, or its first count beats.
    task queue_transmit(int burst, int depth, int style, int count = -1, bit start = 1);
      beat_t beat;
      int total;
      int block_beats;
      int position;
      total = count < 0 ? 16 * depth : count;
      block_beats = 16 * burst;
      echo_phase = real'(rng_data.range(0, 999)) / 159.0;
      for (int n = 0; n < total; n++) begin
        position = n % block_beats;
        beat.start = start && n == 0;
        beat.data = make_beat(style, position / burst, (n / block_beats) * burst + position % burst);
        source_q.push_back(beat);
      end
    endtask

    task queue_orphans(int count);
      beat_t beat;
      for (int n = 0; n < count; n++) begin
        beat.start = 0;
        beat.data = make_beat(STYLE_FULL, 0, n);
        source_q.push_back(beat);
      end
    endtask

    task wait_beats_left(int left, int limit);
      longint deadline;
      deadline = core_cycle + limit;
      while (source_q.size() > left && core_cycle < deadline)
        @(posedge clk_core);
      if (source_q.size() > left)
        abort_run($sformatf("source still holds %0d beats after %0d cycles", source_q.size(), limit));
    endtask

    task wait_source_empty(int limit);
      wait_beats_left(0, limit);
      while (in_valid === 1'b1)
        @(posedge clk_core);
    endtask

    task wait_outputs(int limit);
      longint deadline;
      deadline = core_cycle + limit;
      while (pending.size() != 0 && core_cycle < deadline)
        @(posedge clk_core);
      if (pending.size() != 0) begin
        if (!pending[0].tx.closed)
          abort_run($sformatf("transmit %0d still held after %0d cycles and not ended: %0d line beats taken",
                              pending[0].tx.serial, limit, pending[0].data.size()));
        abort_run($sformatf("transmit %0d still held after %0d cycles: %0d of %0d line beats taken",
                            pending[0].tx.serial, limit, pending[0].data.size(), pending[0].tx.expected_beats()));
      end
    endtask

    // Waits until every held transmit has left, then for STATUS to show the core idle.
    task wait_idle(int limit);
      bit [31:0] status;
      wait_source_empty(limit);
      if (model.open_tx != null)
        abort_run($sformatf("wait_idle with transmit %0d still open", model.open_tx.serial));
      wait_outputs(limit);
      repeat (80)
        @(posedge clk_core);
      for (int i = 0; i < 10; i++) begin
        reg_read(ADDR_STATUS, status);
        if (!status[1])
          break;
      end
      if (status[1])
        fail("STATUS still shows the core busy after every transmit has left");
    endtask

    task core_cycles(int count);
      repeat (count)
        @(posedge clk_core);
    endtask

    task ctrl_cycles(int count);
      repeat (count)
        @(posedge clk_ctrl);
    endtask

    // resets

    task core_reset_pulse(int cycles);
      next_rst_core_n = 1'b0;
      settle_core();
      core_cycles(cycles);
      next_rst_core_n = 1'b1;
      settle_core();
    endtask

    // returns at the first negedge after the core reset has surely ended
    task wait_core_reset_end();
      while (core_high_edges < CORE_RESET_EDGES)
        @(posedge clk_core);
    endtask

    task start_up();
      bit seen;
      bit err;
      bit [31:0] rdata;
      int edges;
      ctrl_cycles(6);
      next_rst_ctrl_n = 1'b1;
      settle_ctrl();
      next_rst_core_n = 1'b1;
      settle_core();
      ctrl_cycles(4);
      ctrl_raise(0, ADDR_ID, '0);
      ctrl_wait_ack(20, seen, err, rdata, edges);
      if (!seen || err)
        abort_run("ID read was not answered");
      ctrl_drop();
      if (rdata[31:16] != 16'h5942 || !(rdata[7:0] inside {4, 6, 8, 10, 12}))
        abort_run($sformatf("ID reads %h, expected 0x5942RRNN with NN = 4, 6, 8, 10 or 12", rdata));
      lines = int'(rdata[7:0]);
      lanes = lines / 2;
      model = new(lines);
      if (rdata[15:8] != 8'(REVISION))
        fail($sformatf("ID reads %h: REVISION %0d, expected %0d", rdata, rdata[15:8], REVISION));
      note($sformatf("test %s seed %0d, LINES %0d, core clock %0.3f ns", test_name, seed, lines, period_ns));
    endtask

    // checks an in_start beat that is offered on an idle core 64 cycles or more after the
    // last steering or table write
    task check_prompt_start(string where);
      longint previous;
      longint deadline;
      previous = start_offered_cycle;
      deadline = core_cycle + 500;
      while (start_offered_cycle == previous && core_cycle < deadline)
        @(posedge clk_core);
      while (start_accepted_cycle <= start_offered_cycle && core_cycle < deadline)
        @(posedge clk_core);
      if (start_accepted_cycle != start_offered_cycle + 1)
        fail($sformatf("%s: in_start beat offered on an idle core for cycle %0d was accepted at cycle %0d",
                       where, start_offered_cycle + 1, start_accepted_cycle));
    endtask

    // used by several tests

    task raw_access(bit we, int addr, bit [31:0] data, int limit, output bit seen,
                    output bit err, output bit [31:0] rdata, output realtime ack_time);
      int edges;
      while (ctrl_lock)
        @(posedge clk_ctrl);
      ctrl_lock = 1;
      ctrl_raise(we, 12'(addr), data);
      ctrl_wait_ack(limit, seen, err, rdata, edges);
      ack_time = $realtime;
      ctrl_drop();
      ctrl_lock = 0;
    endtask

    // After an access whose effect is not defined, reads the register back and takes
    // the value into the model when it is one of the two allowed.
    task learn_register(int addr, bit [31:0] old_value, bit [31:0] new_value, string where);
      bit seen;
      bit err;
      bit [31:0] rdata;
      realtime ack_time;
      raw_access(0, addr, '0, 60, seen, err, rdata, ack_time);
      if (!seen || err) begin
        fail($sformatf("%s: read-back of 0x%03h was not answered", where, addr));
        return;
      end
      if (rdata == new_value) begin
        model.write_register(addr, new_value);
        note($sformatf("%s: the interrupted write of 0x%03h landed", where, addr));
      end else if (rdata == old_value) begin
        note($sformatf("%s: the interrupted write of 0x%03h did not land", where, addr));
      end else begin
        fail($sformatf("%s: 0x%03h reads %h, neither the old value %h nor the written %h",
                       where, addr, rdata, old_value, new_value));
        model.write_register(addr, rdata);
      end
    endtask

    // keeps the beat on offer, since a source must hold it, and drops the rest
    task drop_queued_beats();
      source_drop = 1;
      while (source_drop)
        @(posedge clk_core);
    endtask

    task wait_transmit_started(int serial, int limit);
      longint deadline;
      deadline = core_cycle + limit;
      while (model.serial <= serial && core_cycle < deadline)
        @(posedge clk_core);
      if (model.serial <= serial)
        abort_run($sformatf("transmit %0d did not start within %0d cycles", serial, limit));
    endtask

    task end_of_test();
      wait_source_empty(20000);
      set_run(0);
      wait_idle(20000);
    endtask

    // 1: sustained traffic

    task workload_phase(int burst, int depth, int zone_len, int count, output int figure);
      int first_serial;
      configure(burst, depth, zone_len);
      random_steering();
      set_run(1);
      core_cycles(80);
      source_mode = 0;
      sink_mode = 0;
      measure_count = 0;
      measuring = 1;
      first_serial = model.serial;
      queue_transmit(burst, depth, STYLE_ECHO);
      for (int k = 1; k < count; k++) begin
        wait_transmit_started(first_serial + k - 1, 40 * 16 * depth);
        core_cycles(200);
        random_steering();
        queue_transmit(burst, depth, STYLE_ECHO);
        if (model.serial != first_serial + k)
          fail($sformatf("workload: transmit %0d was not queued back to back", first_serial + k));
      end
      wait_source_empty(40 * 16 * depth);
      measuring = 0;
      figure = int'((longint'(1000) * measure_count) / (measure_last - measure_first));
      note($sformatf("workload BURST_LEN %0d DEPTH %0d: %0d beats accepted in %0d cycles, %0d per 1000 cycles",
                     burst, depth, measure_count, measure_last - measure_first, figure));
      set_run(0);
      wait_idle(20000);
    endtask

    task test_workload();
      int figure;
      int phase_figure;
      watchdog_cycles = 700000;
      configure(16, 1040, 16);
      load_realistic_zones(0, 64, 16);
      figure = 1000;
      workload_phase(16, 1040, 16, 3, phase_figure);
      figure = phase_figure < figure ? phase_figure : figure;
      workload_phase(64, 320, 64, 3, phase_figure);
      figure = phase_figure < figure ? phase_figure : figure;
      workload_phase(64, 1088, 64, 3, phase_figure);
      figure = phase_figure < figure ? phase_figure : figure;
      $display("FIGURE beats_per_kcycle %0d", figure);
      if (figure < 500)
        fail($sformatf("sustained input is %0d beats per 1000 cycles, below 500", figure));
    endtask

    // 2: random stalls on both buses

    task test_stalls();
      longint deadline;
      watchdog_cycles = 90000;
      configure(32, 128, 64);
      load_realistic_zones(0, 1, 64);
      load_random_zones(1, 1);
      random_steering();
      set_run(1);
      source_mode = 1;
      pause_percent = 30;
      pause_max = 6;
      source_junk = 1;
      sink_mode = 1;
      sink_stall_percent = 20;
      sink_stall_max = 12;
      queue_transmit(32, 128, STYLE_ECHO);
      wait_transmit_started(serial_base, 2000);
      random_steering();
      queue_transmit(32, 128, STYLE_FULL);
      wait_transmit_started(serial_base + 1, 20000);
      core_cycles(1500);
      note("stalls: out_ready held low for 700 cycles");
      sink_mode = 2;
      core_cycles(700);
      sink_mode = 1;
      random_steering();
      queue_transmit(32, 128, STYLE_EXTREME);
      end_of_test();

      configure(16, 64, 32);
      random_steering();
      set_run(1);
      pause_percent = 50;
      pause_max = 3;
      sink_stall_percent = 45;
      sink_stall_max = 4;
      for (int k = 0; k < 3; k++) begin
        queue_transmit(16, 64, k == 1 ? STYLE_FULL : STYLE_ECHO);
        wait_transmit_started(serial_base + 3 + k, 20000);
        random_steering();
      end
      end_of_test();

      // The transmit is longer than the transpose ring, so its beats must wait once the
      // column pass stops behind a full line FIFO.
      note("stalls: out_ready held low through a transmit longer than the ring");
      configure(64, 320, 320);
      random_steering();
      set_run(1);
      source_mode = 0;
      sink_mode = 2;
      queue_transmit(64, 320, STYLE_FULL);
      wait_transmit_started(serial_base + 6, 2000);
      deadline = core_cycle + 20000;
      while (source_q.size() != 0 && core_cycle - last_accept_cycle < 300 && core_cycle < deadline)
        @(posedge clk_core);
      note($sformatf("stalls: beats stopped with %0d of %0d still queued", source_q.size(), 16 * 320));
      core_cycles(200);
      sink_mode = 1;
      end_of_test();
    endtask

    // 3: core reset alone in mid-traffic, and with out_ready low

    task restart_after_core_reset(int burst, int depth, int zone_len);
      configure(burst, depth, zone_len);
      random_steering();
      set_run(1);
    endtask

    task test_core_reset();
      bit [31:0] rdata;
      watchdog_cycles = 80000;
      configure(32, 128, 128);
      load_realistic_zones(0, 1, 128);
      random_steering();
      set_run(1);
      sink_mode = 1;
      sink_stall_percent = 10;
      sink_stall_max = 4;
      queue_transmit(32, 128, STYLE_ECHO);
      queue_transmit(32, 128, STYLE_FULL);
      wait_beats_left(16 * 128 - 700, 20000);
      drop_queued_beats();
      note("core_reset: core reset during the second transmit");
      core_reset_pulse(20);
      wait_core_reset_end();
      if (source_q.size() == 0)
        queue_orphans(1);

      // first cycle after the reset: a register read, while a beat is on offer
      reg_read(ADDR_CTRL, rdata);
      if (rdata[0] !== 1'b0)
        fail("RUN is not 0 after the core reset");
      reg_read(ADDR_BURST_LEN, rdata);
      reg_read(ADDR_DEPTH, rdata);
      reg_read(ADDR_AZ_OFF + 1, rdata);
      reg_read(ADDR_EL_STEP, rdata);
      check_flags(3'b000, "after the core reset");
      core_cycles(150);
      if (in_valid !== 1'b1)
        fail("core_reset: the source was expected to have a beat on offer");

      // the beat on offer belongs to the lost transmit and arrives as an orphan
      restart_after_core_reset(32, 128, 128);
      core_cycles(40);
      queue_transmit(32, 128, STYLE_EXTREME);
      wait_source_empty(20000);
      wait_outputs(20000);
      check_flags(3'b010, "orphan after the core reset");
      clear_flags();

      note("core_reset: core reset with out_ready held low");
      sink_mode = 2;
      queue_transmit(32, 128, STYLE_ECHO);
      while (out_valid !== 1'b1)
        @(posedge clk_core);
      core_cycles(400);
      drop_queued_beats();
      core_reset_pulse(12);
      wait_core_reset_end();
      sink_mode = 1;
      core_cycles(300);
      restart_after_core_reset(32, 128, 128);
      core_cycles(40);
      clear_flags();
      queue_transmit(32, 128, STYLE_FULL);
      end_of_test();
    endtask

    // 4: control reset alone in mid-traffic and mid-access

    // lead is the number of control cycles from raising the request to asserting the
    // reset; with hold 0 the request is dropped while the reset is asserted
    task ctrl_reset_during(bit we, int addr, bit [31:0] data, string where, int lead = 1, bit hold = 1);
      bit seen;
      bit err;
      bit [31:0] rdata;
      int edges;
      while (ctrl_lock)
        @(posedge clk_ctrl);
      ctrl_lock = 1;
      if (lead == 0)
        next_rst_ctrl_n = 1'b0;
      ctrl_raise(we, 12'(addr), data);
      if (lead > 0) begin
        repeat (lead)
          @(posedge clk_ctrl);
        next_rst_ctrl_n = 1'b0;
        settle_ctrl();
      end
      ctrl_cycles(3);
      if (!hold) begin
        next_req = 1'b0;
        next_we = 1'b0;
      end
      ctrl_cycles(5);
      next_rst_ctrl_n = 1'b1;
      settle_ctrl();
      ctrl_wait_ack(40, seen, err, rdata, edges);
      if (!hold) begin
        if (seen)
          fail($sformatf("%s: request dropped during the control reset was answered", where));
      end else if (!seen) begin
        fail($sformatf("%s: request held across the control reset was never answered", where));
      end else if (!err) begin
        fail($sformatf("%s: request held across the control reset was answered without ctrl_err", where));
      end else if (rdata !== '0) begin
        fail($sformatf("%s: refused request returned ctrl_rdata %h", where, rdata));
      end
      if (hold)
        ctrl_drop();
      ctrl_lock = 0;
    endtask

    task test_ctrl_reset();
      bit [31:0] old_value;
      bit [31:0] new_value;
      bit [31:0] rdata;
      bit seen;
      bit err;
      int edges;
      watchdog_cycles = 60000;
      configure(32, 128, 128);
      load_realistic_zones(0, 1, 128);
      reg_write_ok(ADDR_ZONE + 5, 32'h0123456);
      random_steering();
      set_run(1);
      sink_mode = 1;
      sink_stall_percent = 15;
      sink_stall_max = 5;
      queue_transmit(32, 128, STYLE_ECHO);
      wait_beats_left(16 * 128 - 400, 20000);

      note("ctrl_reset: control reset during a steering write");
      old_value = {12'b0, model.shadow.az_off[1]};
      new_value = old_value ^ 32'h0_0155;
      ctrl_reset_during(1, ADDR_AZ_OFF + 1, new_value, "steering write");
      learn_register(ADDR_AZ_OFF + 1, old_value, new_value, "steering write");

      note("ctrl_reset: access in the first cycle after a control reset");
      next_rst_ctrl_n = 1'b0;
      settle_ctrl();
      ctrl_cycles(6);
      next_rst_ctrl_n = 1'b1;
      settle_ctrl();
      while (ctrl_high_edges < CTRL_RESET_EDGES)
        @(posedge clk_ctrl);
      reg_write(ADDR_AZ_OFF + 1, old_value ^ 32'h0_0AAA);
      reg_read(ADDR_AZ_OFF + 1, rdata);
      reg_read(ADDR_CTRL, rdata);
      if (rdata[0] !== 1'b1)
        fail("RUN changed across a control reset");

      note("ctrl_reset: request dropped during a control reset");
      while (ctrl_lock)
        @(posedge clk_ctrl);
      ctrl_lock = 1;
      ctrl_raise(0, ADDR_AZ_STEP, '0);
      @(posedge clk_ctrl);
      next_rst_ctrl_n = 1'b0;
      settle_ctrl();
      ctrl_cycles(2);
      next_req = 1'b0;
      settle_ctrl();
      ctrl_cycles(5);
      next_rst_ctrl_n = 1'b1;
      settle_ctrl();
      ctrl_cycles(25);
      ctrl_lock = 0;

      random_steering();
      queue_transmit(32, 128, STYLE_FULL);
      wait_source_empty(20000);
      set_run(0);
      wait_idle(20000);
      reg_read(ADDR_BURST_LEN, rdata);
      reg_read(ADDR_DEPTH, rdata);
      reg_read(ADDR_ZONE_LEN, rdata);

      note("ctrl_reset: control reset during a table write and a table read");
      old_value = 32'h0123456;
      new_value = 32'h0FEDCBA;
      ctrl_reset_during(1, ADDR_ZONE + 5, new_value, "zone table write");
      learn_register(ADDR_ZONE + 5, old_value, new_value, "zone table write");
      ctrl_reset_during(0, ADDR_PROFILE + 3, '0, "profile read");
      reg_read(ADDR_PROFILE + 3, rdata);

      // Leads of 0 and 1 only. With a lead of 2, a table write can be answered on the
      // second edge after rst_ctrl_n falls, and ctrl_ack is then still 1 on the third.
      note("ctrl_reset: control reset early and late in configuration and table writes");
      for (int lead = 0; lead < 2; lead++)
        for (int hold = 0; hold < 2; hold++) begin
          old_value = model.burst_len;
          new_value = old_value == 32 ? 64 : 32;
          ctrl_reset_during(1, ADDR_BURST_LEN, new_value, "BURST_LEN write", lead, hold);
          learn_register(ADDR_BURST_LEN, old_value, new_value, "BURST_LEN write");
          old_value = model.depth;
          new_value = old_value == 128 ? 256 : 128;
          ctrl_reset_during(1, ADDR_DEPTH, new_value, "DEPTH write", lead, hold);
          learn_register(ADDR_DEPTH, old_value, new_value, "DEPTH write");
          old_value = {4'b0, model.zone_word[5]};
          new_value = old_value ^ 32'h0F0_F0F0;
          ctrl_reset_during(1, ADDR_ZONE + 5, new_value, "zone table write", lead, hold);
          learn_register(ADDR_ZONE + 5, old_value, new_value, "zone table write");
        end
      configure(32, 128, 128);

      set_run(1);
      queue_transmit(32, 128, STYLE_ECHO);
      end_of_test();
    endtask

    // 5: table and configuration access rules

    task test_table_access();
      bit [31:0] rdata;
      bit err;
      int refused;
      int unmapped[$];
      int steering[$];
      watchdog_cycles = 60000;
      configure(16, 64, 64);
      load_realistic_zones(0, 1, 64);

      // read-back, and the two halves of a profile word
      reg_read(ADDR_ZONE, rdata);
      for (int a = 0; a < 8; a++)
        reg_read(ADDR_PROFILE + 512 * (a % 3) + a, rdata);
      reg_write_ok(ADDR_PROFILE + 512 + 200, 32'hA5A5_1234);
      reg_write_ok(ADDR_PROFILE + 512 + 201, 32'h7BCD_EF01);
      reg_write_ok(ADDR_PROFILE + 512 + 200, 32'h0F0F_5678);
      reg_read(ADDR_PROFILE + 512 + 201, rdata);
      reg_read(ADDR_PROFILE + 512 + 200, rdata);
      reg_write_ok(ADDR_PROFILE + 1024 + 511, 32'hFFFF_FFFF);
      reg_read(ADDR_PROFILE + 1024 + 511, rdata);
      reg_write_ok(ADDR_ZONE + 63, 32'hFFFF_FFFF);
      reg_read(ADDR_ZONE + 63, rdata);

      // configuration values
      reg_write(ADDR_BURST_LEN, 15);
      reg_write(ADDR_BURST_LEN, 14);
      reg_write(ADDR_BURST_LEN, 66);
      reg_write(ADDR_BURST_LEN, 0);
      reg_write(ADDR_BURST_LEN, 32'h50);
      reg_write(ADDR_BURST_LEN, 32'h90);
      reg_write(ADDR_DEPTH, 0);
      reg_write(ADDR_DEPTH, 1000);
      reg_write(ADDR_DEPTH, 8);
      reg_write(ADDR_DEPTH, 16);
      reg_write(ADDR_DEPTH, 32'hF040);
      reg_write(ADDR_ZONE_LEN, 0);
      reg_write(ADDR_ZONE_LEN, 40);
      reg_write(ADDR_ZONE_LEN, 4080);
      reg_write(ADDR_BURST_LEN, 32);
      reg_write(ADDR_BURST_LEN, 48);
      configure(64, 128, 64);
      reg_write(ADDR_ZONE_LEN, 48);
      reg_write(ADDR_DEPTH, 96);
      reg_write(ADDR_BURST_LEN, 24);
      reg_read(ADDR_BURST_LEN, rdata);
      reg_read(ADDR_DEPTH, rdata);
      reg_read(ADDR_ZONE_LEN, rdata);

      // address decoding
      unmapped = '{'h002, 'h00F, 'h016, 'h01F, 'h026, 'h02F, 'h030 + lanes, 'h03F, 'h040 + lanes,
                   'h04F, 'h050, 'h3FF, 'h440, 'h7FF, 'hE00, 'hFFF};
      foreach (unmapped[i]) begin
        reg_write(unmapped[i], 32'h1);
        reg_read(unmapped[i], rdata);
      end
      reg_write(ADDR_ID, 32'h1);
      reg_write(ADDR_STATUS, 32'h1);
      reg_write(ADDR_TX_COUNT, 32'h1);
      reg_read(ADDR_ID, rdata);
      reg_read(ADDR_TX_COUNT, rdata);
      reg_write(ADDR_AZ_OFF, 32'hFFFF_FFFF);
      reg_write(ADDR_AZ_STEP + 1, 32'hFFFF_8001);
      reg_write(ADDR_ROW_WIN_OFF, 32'h1FF);
      reg_write(ADDR_COL_WIN_OFF, 32'h180);
      reg_write(ADDR_EL_OFF + lanes - 1, 32'hFFF8_0000);
      reg_write(ADDR_EL_STEP + lanes - 1, 32'h0001_7FFF);
      for (int a = ADDR_AZ_OFF; a <= ADDR_COL_WIN_OFF; a++)
        reg_read(a, rdata);
      reg_read(ADDR_EL_OFF + lanes - 1, rdata);
      reg_read(ADDR_EL_STEP + lanes - 1, rdata);

      // every steering register, both signs
      steering = '{ADDR_AZ_OFF, ADDR_AZ_OFF + 1, ADDR_AZ_STEP, ADDR_AZ_STEP + 1,
                   ADDR_ROW_WIN_OFF, ADDR_COL_WIN_OFF};
      for (int e = 0; e < lanes; e++) begin
        steering.push_back(ADDR_EL_OFF + e);
        steering.push_back(ADDR_EL_STEP + e);
      end
      for (int pass = 0; pass < 2; pass++) begin
        foreach (steering[i])
          reg_write(steering[i], steering_value(steering[i], i, pass));
        foreach (steering[i])
          reg_read(steering[i], rdata);
      end
      reg_read(ADDR_STATUS, rdata);
      if (rdata[2:0] !== 3'b000)
        fail($sformatf("STATUS reads %b on an idle core with RUN 0", rdata[2:0]));

      // RUN = 1 on an idle core
      configure(16, 64, 64);
      random_steering();
      set_run(1);
      core_cycles(40);
      reg_read(ADDR_STATUS, rdata);
      if (rdata[2:0] !== 3'b100)
        fail($sformatf("STATUS reads %b on an idle core with RUN 1", rdata[2:0]));
      reg_write(ADDR_ZONE + 1, 32'h1);
      reg_write(ADDR_PROFILE + 7, 32'h1);
      reg_read(ADDR_ZONE, rdata);
      reg_write(ADDR_DEPTH, 32);
      reg_read(ADDR_DEPTH, rdata);

      // during a transmit, also with RUN set back to 0
      sink_mode = 1;
      sink_stall_percent = 40;
      sink_stall_max = 6;
      queue_transmit(16, 64, STYLE_ECHO);
      wait_beats_left(600, 20000);
      reg_write(ADDR_ZONE, 32'h0ABCDEF);
      reg_read(ADDR_PROFILE + 2, rdata);
      reg_write(ADDR_ZONE_LEN, 128);
      reg_read(ADDR_STATUS, rdata);
      if (rdata[2:1] !== 2'b11)
        fail($sformatf("STATUS reads %b during a transmit", rdata[2:0]));
      set_run(0);
      core_cycles(50);
      reg_write(ADDR_PROFILE + 4, 32'h0);
      reg_read(ADDR_DEPTH, rdata);
      set_run(1);

      // right after the last beat until the last line beat has left
      wait_source_empty(20000);
      set_run(0);
      refused = 0;
      for (int attempt = 0; attempt < 400; attempt++) begin
        reg_write_err(ADDR_ZONE + 2, 32'h0135_79BD, err);
        if (!err)
          break;
        refused++;
      end
      if (pending.size() != 0)
        fail("a table write was accepted while line beats were still to be sent");
      else if (last_ack_time < last_out_last_time)
        fail("the table write after the transmit was answered before the last line beat was taken");
      if (refused == 0)
        fail("no table write was refused between the last beat and the last line beat");
      note($sformatf("table_access: %0d table writes refused after the last beat", refused));
      reg_read(ADDR_ZONE, rdata);
      reg_read(ADDR_ZONE + 2, rdata);
      reg_read(ADDR_PROFILE + 4, rdata);

      // FLAGS is write-1-to-clear
      set_run(1);
      queue_orphans(3);
      wait_source_empty(2000);
      core_cycles(100);
      check_flags(3'b010, "after orphan beats");
      reg_write(ADDR_FLAGS, 32'h5);
      check_flags(3'b010, "after clearing other flags");
      reg_write(ADDR_FLAGS, 32'h2);
      check_flags(3'b000, "after clearing ORPHAN");
      set_run(0);
      wait_idle(2000);
    endtask

    // 6: zone boundaries and profile extremes

    task test_zones();
      bit [20:0] entry[33];
      bit [31:0] rdata;
      watchdog_cycles = 90000;
      configure(16, 96, 16);
      load_realistic_zones(0, 1, 16);

      // zone 1: largest START and both SLOPE limits
      for (int j = 0; j < 33; j++)
        entry[j] = profile_entry(j % 2 == 0 ? 4095 : rng_test.range(0, 40), j % 3 == 0 ? -256 : 255);
      for (int r = 16; r < 32; r++)
        entry[r] = profile_entry(rng_test.range(0, 200), r % 2 == 0 ? -256 : 255);
      entry[32] = profile_entry(5, 0);
      load_zone(1, entry, zone_entry(8, 16, 8, 16));

      // zone 2: correction that saturates every column delay at 63
      realistic_entries(2, 16, entry);
      entry[32] = profile_entry(2047, 0);
      load_zone(2, entry, zone_entry(7, 12, 9, 14));

      // zone 3: correction that takes every column delay to 0
      realistic_entries(3, 16, entry);
      entry[32] = profile_entry(-2048, 0);
      load_zone(3, entry, zone_entry(9, 6, 7, 10));

      // zone 4: row start of 63 samples plus one sample of correction
      realistic_entries(4, 16, entry);
      for (int r = 16; r < 32; r++)
        entry[r] = profile_entry(r < 24 ? 504 : 496 + rng_test.range(0, 8), 0);
      entry[32] = profile_entry(8, 0);
      load_zone(4, entry, zone_entry(8, 14, 8, 18));

      // zone 5: window fields at their limits
      realistic_entries(5, 16, entry);
      load_zone(5, entry, zone_entry(20, 127, -64, 127));

      write_steering(0, 0, 0, 0, 0, 0, 0, 0, 0);
      set_run(1);
      queue_transmit(16, 96, STYLE_FULL);
      end_of_test();

      configure(16, 96, 32);
      random_steering();
      set_run(1);
      queue_transmit(16, 96, STYLE_ECHO);
      end_of_test();

      configure(16, 96, 48);
      random_steering();
      set_run(1);
      queue_transmit(16, 96, STYLE_FULL);
      end_of_test();

      configure(32, 96, 32);
      random_steering();
      set_run(1);
      queue_transmit(32, 96, STYLE_ECHO);
      end_of_test();

      configure(64, 128, 64);
      reg_write(ADDR_ZONE_LEN, 48);
      reg_read(ADDR_ZONE_LEN, rdata);
      reg_write(ADDR_ZONE_LEN, 192);
      reg_read(ADDR_ZONE_LEN, rdata);

      // steering at the ends of its ranges, where delay sums wrap
      configure(16, 64, 64);
      write_steering(32'h7FFFF, 32'h80000, 32'h7FFF, -32'sh8000, -8, 5, 0, 0, 0);
      set_run(1);
      queue_transmit(16, 64, STYLE_FULL);
      wait_transmit_started(model.serial, 2000);
      write_steering(3000, 3300, 40, -40, 127, -128, 32'h7FFF0, 4096, 32'h7FFF);
      reg_write(ADDR_COL_WIN_OFF, 2);
      reg_write(ADDR_ROW_WIN_OFF, -3);
      queue_transmit(16, 64, STYLE_FULL);
      end_of_test();
    endtask

    // 7: beam delays that straddle sample boundaries

    task test_straddle();
      bit [20:0] entry[33];
      int difference[6];
      int base;
      int slope;
      watchdog_cycles = 60000;
      difference = '{256, 768, 1024, 1280, 1792, 2560};
      configure(16, 64, 32);
      for (int z = 0; z < 2; z++) begin
        realistic_entries(z, 32, entry);
        for (int c = 0; c < 16; c++) begin
          slope = rng_test.range(-256, 255);
          entry[c] = profile_entry(rng_test.range(0, 4095), slope);
        end
        load_zone(z, entry, zone_entry(8, 16, 8, 16));
      end
      set_run(1);
      for (int k = 0; k < 6; k++) begin
        base = rng_test.range(-60000, 60000);
        if (k % 2 == 0)
          write_steering(base, base + difference[k], 30, 30 + 64 - 16 * k, 0, 0, 2048, 1024, 64);
        else
          write_steering(base + difference[k], base, -20 - 64, -20, 1, -1, 4096, 512, -64);
        queue_transmit(16, 64, STYLE_FULL);
        wait_transmit_started(serial_base + k, 8000);
      end
      end_of_test();

      // Channel delays of a few samples at most, so that the steering below puts both
      // beams under zero, or one on each side of it, in either order.
      for (int z = 0; z < 2; z++) begin
        realistic_entries(z, 32, entry);
        for (int c = 0; c < 16; c++) begin
          slope = rng_test.range(-48, 48);
          entry[c] = profile_entry(rng_test.range(0, 32), slope);
        end
        load_zone(z, entry, zone_entry(8, 16, 8, 16));
      end
      set_run(1);
      for (int k = 0; k < 4; k++) begin
        base = rng_test.range(-9000, -7000);
        case (k)
          0: write_steering(base, base - 1536, -37, -37, 0, 0, 2048, 1024, 64);
          1: write_steering(base - 1100, base, -20, 20, 0, 0, 4096, 512, -64);
          2: write_steering(base + 6200, base + 5400, 330, 330, 1, -1, 2048, 1024, 64);
          default: write_steering(base + 5400, base + 6200, 330, 330, -1, 1, 4096, 512, -64);
        endcase
        queue_transmit(16, 64, STYLE_FULL);
        wait_transmit_started(serial_base + 6 + k, 8000);
      end
      end_of_test();
    endtask

    // 8: per-transmit steering

    task test_steering();
      bit [20:0] entry[33];
      watchdog_cycles = 70000;
      configure(16, 64, 32);
      load_realistic_zones(0, 2, 32);
      random_steering();
      set_run(1);
      source_mode = 0;
      queue_transmit(16, 64, STYLE_ECHO);
      for (int k = 1; k < 4; k++) begin
        wait_transmit_started(serial_base + k - 1, 4000);
        core_cycles(100);
        random_steering();
        queue_transmit(16, 64, STYLE_FULL);
      end

      note("steering: steering written just before an in_start");
      wait_source_empty(20000);
      random_steering();
      queue_transmit(16, 64, STYLE_ECHO);

      note("steering: in_start on an idle core");
      wait_source_empty(20000);
      wait_outputs(20000);
      core_cycles(100);
      queue_transmit(16, 64, STYLE_ECHO);
      check_prompt_start("steering");

      note("steering: in_start right after a table load");
      wait_source_empty(20000);
      set_run(0);
      wait_idle(20000);
      random_entries(entry);
      load_zone(0, entry, zone_entry(7, 14, 9, 12));
      queue_transmit(16, 64, STYLE_FULL);
      core_cycles(20);
      set_run(1);

      note("steering: in_start in the middle of the previous transmit's second zone");
      wait_source_empty(20000);
      random_steering();
      queue_transmit(16, 64, STYLE_ECHO, 16 * 16 * 3 + 16 * 5 + 3);
      queue_transmit(16, 64, STYLE_FULL);
      wait_source_empty(20000);
      wait_outputs(20000);
      check_flags(3'b001, "after an early end");
      clear_flags();
      end_of_test();
    endtask

    // 9: transmit end, early end, empty transmits and orphans

    task test_early_end();
      bit [20:0] entry[33];
      int serial_g;
      longint third_start;
      watchdog_cycles = 80000;
      configure(16, 128, 128);
      realistic_entries(0, 128, entry);
      for (int r = 16; r < 32; r++)
        entry[r] = profile_entry(r % 2 == 0 ? 600 : 160 + 16 * (r - 16), r % 2 == 0 ? 0 : 40);
      entry[32] = profile_entry(0, 0);
      load_zone(0, entry, zone_entry(8, 16, 8, 18));
      write_steering(700, 1100, 12, -12, 0, 0, 0, 0, 0);
      set_run(1);

      note("early_end: complete transmit, idle, then a table write");
      queue_transmit(16, 128, STYLE_ECHO);
      wait_source_empty(20000);
      wait_outputs(20000);
      set_run(0);
      wait_idle(5000);
      reg_write_ok(ADDR_ZONE + 1, 32'h0040810);
      check_flags(3'b000, "after a complete transmit");
      set_run(1);

      note("early_end: cut in the last row of a block, on a block boundary, and empty");
      queue_transmit(16, 128, STYLE_FULL, 5 * 256 + 15 * 16 + 15);
      queue_transmit(16, 128, STYLE_ECHO, 3 * 256);
      queue_transmit(16, 128, STYLE_FULL, 100);
      queue_transmit(16, 128, STYLE_FULL, 1);
      queue_transmit(16, 128, STYLE_ECHO);
      queue_orphans(12);
      wait_source_empty(20000);
      wait_outputs(20000);
      check_flags(3'b111, "after early ends, empty transmits and orphans");
      reg_write(ADDR_FLAGS, 32'h1);
      check_flags(3'b110, "after clearing EARLY_END");
      reg_write(ADDR_FLAGS, 32'h4);
      check_flags(3'b010, "after clearing EMPTY");
      clear_flags();

      note("early_end: a third in_start while two transmits are held");
      serial_g = model.serial;
      queue_transmit(16, 128, STYLE_ECHO);
      queue_transmit(16, 128, STYLE_FULL, 256 + 10);
      queue_transmit(16, 128, STYLE_ECHO);
      wait_transmit_started(serial_g + 2, 20000);
      third_start = start_accepted_cycle;
      end_of_test();
      if (!finish_cycle.exists(serial_g))
        fail($sformatf("transmit %0d never finished", serial_g));
      else if (third_start < finish_cycle[serial_g] - 32)
        fail($sformatf("in_start accepted at cycle %0d while transmit %0d was still held (its last line beat left at cycle %0d)",
                       third_start, serial_g, finish_cycle[serial_g]));
      check_flags(3'b001, "after the early end of a held transmit");
    endtask

    // 10: pair writes under directed pause patterns

    task test_pair_latency();
      watchdog_cycles = 70000;
      configure(32, 64, 64);
      load_realistic_zones(0, 1, 64);
      random_steering();
      set_run(1);
      source_mode = 2;

      // partner delays 3 to 9, with the next pair 2 to 5 cycles later to visit every slot phase
      gap_pattern.delete();
      for (int phase = 0; phase < 4; phase++)
        for (int delay = 3; delay <= 9; delay++) begin
          gap_pattern.push_back(delay - 1);
          gap_pattern.push_back(1 + phase);
        end
      gap_index = 0;
      queue_transmit(32, 64, STYLE_FULL);
      wait_source_empty(30000);

      // two beats every seven cycles, each partner five cycles late
      gap_pattern = '{4, 1};
      gap_index = 0;
      queue_transmit(32, 64, STYLE_ECHO);
      wait_source_empty(30000);

      // one late partner, then full rate for the rest of the burst
      gap_pattern.delete();
      gap_pattern.push_back(4);
      for (int i = 1; i < 32; i++)
        gap_pattern.push_back(1);
      gap_index = 0;
      queue_transmit(32, 64, STYLE_FULL);
      end_of_test();
    endtask

    // 11: core reset during table accesses

    task table_access_across_core_reset(bit we, int addr, bit [31:0] data, output bit seen,
                                        output bit err, output bit [31:0] rdata, input string where);
      realtime assert_time;
      realtime release_time;
      realtime ack_time;
      int edges;
      while (ctrl_lock)
        @(posedge clk_ctrl);
      ctrl_lock = 1;
      ctrl_raise(we, 12'(addr), data);
      #1.5;
      next_rst_core_n = 1'b0;
      settle_core();
      assert_time = $realtime;
      release_time = assert_time + 150.0;
      fork
        begin
          #149.0;
          next_rst_core_n = 1'b1;
        end
      join_none
      ctrl_wait_ack(60, seen, err, rdata, edges);
      ack_time = $realtime;
      if (!seen) begin
        fail($sformatf("%s: request across a core reset was never answered", where));
      end else if (ack_time > assert_time + 3.0 * period_ns + 30.0 && ack_time < release_time) begin
        fail($sformatf("%s: answered at %0.1f ns while the core was in reset (%0.1f to %0.1f ns)",
                       where, ack_time, assert_time, release_time));
      end else if (ack_time > release_time && !err) begin
        fail($sformatf("%s: request that was high when the core reset ended was answered without ctrl_err", where));
      end
      if (seen && err && rdata !== '0)
        fail($sformatf("%s: refused request returned ctrl_rdata %h", where, rdata));
      ctrl_drop();
      ctrl_lock = 0;
      wait_core_reset_end();
    endtask

    task test_table_reset();
      bit seen;
      bit err;
      bit [31:0] rdata;
      bit [31:0] value;
      bit [31:0] mask;
      bit known;
      int edges;
      realtime ack_time;
      watchdog_cycles = 50000;
      configure(16, 64, 64);
      load_realistic_zones(0, 1, 64);
      reg_write_ok(ADDR_ZONE + 10, 32'h0555_5555);

      note("table_reset: core reset during a zone table write");
      table_access_across_core_reset(1, ADDR_ZONE + 10, 32'h0AAA_AAAA, seen, err, rdata, "zone table write");
      learn_register(ADDR_ZONE + 10, 32'h0555_5555, 32'h0AAA_AAAA, "zone table write");

      note("table_reset: core reset during a profile read");
      table_access_across_core_reset(0, ADDR_PROFILE + 1, '0, seen, err, rdata, "profile read");
      model.read_register(ADDR_PROFILE + 1, value, mask, known);
      if (seen && !err && rdata !== value)
        fail($sformatf("profile read answered before the core reset returned %h, expected %h", rdata, value));

      note("table_reset: accesses in the first cycle after a core reset");
      core_reset_pulse(15);
      wait_core_reset_end();
      reg_write(ADDR_ZONE + 11, 32'h0765_4321);
      reg_read(ADDR_ZONE + 11, rdata);
      core_reset_pulse(15);
      wait_core_reset_end();
      reg_read(ADDR_PROFILE + 1, rdata);
      reg_read(ADDR_BURST_LEN, rdata);

      note("table_reset: register port while the core is held in reset");
      next_rst_core_n = 1'b0;
      settle_core();
      ctrl_cycles(4);
      raw_access(0, ADDR_STATUS, '0, 5, seen, err, rdata, ack_time);
      if (!seen)
        fail("STATUS was not answered within 4 control cycles during a core reset");
      else if (err || rdata[0] !== 1'b1)
        fail($sformatf("STATUS during a core reset: ctrl_err %0d, value %b", err, rdata[2:0]));
      raw_access(0, ADDR_ID, '0, 5, seen, err, rdata, ack_time);
      if (!seen || err || rdata !== model.id_value())
        fail("ID was not answered correctly during a core reset");
      raw_access(0, 'h3FF, '0, 5, seen, err, rdata, ack_time);
      if (!seen || !err)
        fail("an unmapped read during a core reset was not refused within 4 control cycles");
      while (ctrl_lock)
        @(posedge clk_ctrl);
      ctrl_lock = 1;
      ctrl_raise(0, ADDR_CTRL, '0);
      ctrl_wait_ack(12, seen, err, rdata, edges);
      if (seen)
        fail("a core register was answered while the core was in reset");
      next_rst_core_n = 1'b1;
      settle_core();
      ctrl_wait_ack(40, seen, err, rdata, edges);
      if (!seen || !err)
        fail("a core register request that waited through the core reset was not answered with ctrl_err");
      ctrl_drop();
      ctrl_lock = 0;
      wait_core_reset_end();

      configure(16, 64, 64);
      random_steering();
      set_run(1);
      queue_transmit(16, 64, STYLE_ECHO);
      end_of_test();
    endtask

    // 12: carry validity and a source that holds in_valid high

    task test_carry();
      watchdog_cycles = 50000;
      configure(16, 64, 64);
      load_realistic_zones(0, 1, 64);
      random_steering();
      set_run(1);
      source_mode = 0;
      queue_transmit(16, 64, STYLE_EXTREME);
      queue_transmit(16, 64, STYLE_EXTREME);
      queue_transmit(16, 64, STYLE_FULL, 256 + 128);
      queue_transmit(16, 64, STYLE_EXTREME);
      wait_beats_left(0, 20000);

      note("carry: core reset in mid-transmit with out_ready low, then a new transmit");
      sink_mode = 2;
      queue_transmit(16, 64, STYLE_EXTREME, 300);
      wait_beats_left(20, 20000);
      drop_queued_beats();
      if (out_valid !== 1'b1)
        fail("carry: no line beat was waiting when the core reset was applied");
      core_reset_pulse(10);
      wait_core_reset_end();
      sink_mode = 0;
      configure(16, 64, 64);
      random_steering();
      set_run(1);
      queue_transmit(16, 64, STYLE_EXTREME);
      end_of_test();
    endtask

    // shared by the directed runs below

    task between_tests(string name);
      source_mode = 0;
      source_junk = 0;
      source_hold = 0;
      sink_mode = 0;
      measuring = 0;
      gap_pattern.delete();
      if (model.run)
        set_run(0);
      wait_idle(20000);
      clear_flags();
      note($sformatf("next test %s", name));
    endtask

    task write_steering_set(bf_steering set);
      reg_write(ADDR_AZ_OFF, set.az_off[0]);
      reg_write(ADDR_AZ_OFF + 1, set.az_off[1]);
      reg_write(ADDR_AZ_STEP, set.az_step[0]);
      reg_write(ADDR_AZ_STEP + 1, set.az_step[1]);
      reg_write(ADDR_ROW_WIN_OFF, set.row_win_off);
      reg_write(ADDR_COL_WIN_OFF, set.col_win_off);
      for (int e = 0; e < lanes; e++) begin
        reg_write(ADDR_EL_OFF + e, set.el_off[e]);
        reg_write(ADDR_EL_STEP + e, set.el_step[e]);
      end
    endtask

    function bf_steering steering_set(int az_off0, int az_off1, int az_step0, int az_step1,
                                      int row_off, int col_off, int el_off, int el_step);
      bf_steering set;
      set = new();
      set.az_off[0] = 20'(az_off0);
      set.az_off[1] = 20'(az_off1);
      set.az_step[0] = 16'(az_step0);
      set.az_step[1] = 16'(az_step1);
      set.row_win_off = 8'(row_off);
      set.col_win_off = 8'(col_off);
      for (int e = 0; e < lanes; e++) begin
        set.el_off[e] = 20'(el_off + 700 * e);
        set.el_step[e] = 16'(el_step - 45 * e);
      end
      return set;
    endfunction

    function bf_steering random_set();
      int az;
      int az_other;
      int az_step0;
      int az_step1;
      int row_off;
      int col_off;
      int el_off;
      az = rng_test.range(-4096, 4096);
      az_other = az + rng_test.range(-1536, 1536);
      az_step0 = rng_test.range(-90, 90);
      az_step1 = rng_test.range(-90, 90);
      row_off = rng_test.range(-3, 3);
      col_off = rng_test.range(-3, 3);
      el_off = rng_test.range(0, 12288);
      return steering_set(az, az_other, az_step0, az_step1, row_off, col_off, el_off, rng_test.range(-200, 200));
    endfunction

    // base with one group of registers taken from other
    function bf_steering mixed_set(bf_steering base, bf_steering other, int group);
      bf_steering set;
      set = base.copy();
      case (group)
        0: set.az_off = other.az_off;
        1: set.az_step = other.az_step;
        2: set.row_win_off = other.row_win_off;
        3: set.col_win_off = other.col_win_off;
        4: set.el_off = other.el_off;
        default: set.el_step = other.el_step;
      endcase
      return set;
    endfunction

    // Line beats of an ended transmit, from output time first on, that would differ if it
    // had been formed with the steering set other.
    function int beats_changed_by(bf_transmit tx, bf_steering other, int first);
      bf_transmit copy;
      int differ;
      copy = new(tx.serial, tx.burst_len, tx.depth, tx.zone_len, other);
      copy.sample = tx.sample;
      copy.received = tx.received;
      copy.beats = tx.beats;
      model.compute(copy, tx.last);
      differ = 0;
      for (int i = first * model.beats_per_time; i < tx.expected_beats(); i++)
        if (copy.expect_data[i] != tx.expect_data[i])
          differ++;
      return differ;
    endfunction

    // Coarse and fine delays of channel c at sample time t, as the acquisition buffer
    // and the row pass apply them. Written apart from the model on purpose.
    function void channel_delays(bf_steering set, int zone_len, int c, int t,
                                 output int coarse, output int fine0, output int fine1);
      bit [20:0] entry;
      int z;
      longint focus_q10;
      longint delay[2];
      z = t / zone_len;
      if (z > 63)
        z = 63;
      entry = model.slot(z, c);
      focus_q10 = longint'(entry[11:0]) * 128 + longint'(t - z * zone_len) * sign_extend(longint'(entry[20:12]), 9);
      for (int a = 0; a < 2; a++)
        delay[a] = sign_extend(focus_q10 + sign_extend(longint'(set.az_off[a]), 20)
                               + longint'(c) * sign_extend(longint'(set.az_step[a]), 16), 20);
      coarse = int'((delay[0] < delay[1] ? delay[0] : delay[1]) >>> 10);
      fine0 = int'(delay[0] - longint'(coarse) * 1024);
      fine1 = int'(delay[1] - longint'(coarse) * 1024);
    endfunction

    // how the coarse delay of every channel moves through output times 1 to last
    function void count_steps(bf_steering set, int burst, int zone_len, int last, output step_count_t n);
      int coarse;
      int coarse_before;
      int fine0;
      int fine1;
      int rise_time;
      int step;
      n = '{default: 0};
      for (int c = 0; c < CHANNELS; c++) begin
        rise_time = -10;
        for (int t = 0; t <= last; t++) begin
          channel_delays(set, zone_len, c, t, coarse, fine0, fine1);
          step = coarse - coarse_before;
          if (t >= 1 && step == 1) begin
            n.rises++;
            if (t % burst == 0)
              n.block_starts++;
            if (t % zone_len == 0)
              n.zone_starts++;
            if (rise_time == t - 1)
              n.consecutive++;
            if (quarter_delay(fine0 > fine1 ? fine0 : fine1) >= 4)
              n.late_beam_far++;
            n.earlier_beam[fine0 <= fine1 ? 0 : 1]++;
            rise_time = t;
          end else if (t >= 1 && step != 0) begin
            if (step < 0)
              n.falls++;
            if (step >= 2)
              n.jumps++;
            if ((step & 1023) == 1)
              n.wraps++;
          end
          coarse_before = coarse;
        end
      end
    endfunction

    // a table set that keeps every coarse delay where it is
    task check_no_steps(bf_transmit tx, string where);
      step_count_t n;
      count_steps(tx.steer, tx.burst_len, tx.zone_len, tx.last, n);
      if (n.rises + n.falls + n.jumps != 0)
        fail($sformatf("%s: transmit %0d moves a coarse delay (%0d rises, %0d falls, %0d jumps), so it depends on the tap history",
                       where, tx.serial, n.rises, n.falls, n.jumps));
    endtask

    // Channel delays that stay put over depth, with a fraction that differs by channel,
    // row delays of 2 to 12 samples that change by zone, and windows of 9 to 10 elements
    // so that a window offset of one moves the weights.
    task load_flat_zones(int first, int count, int zone_len);
      bit [20:0] entry[33];
      for (int z = first; z < first + count; z++) begin
        for (int c = 0; c < 16; c++)
          entry[c] = profile_entry(24 + 9 * c, 0);
        for (int r = 0; r < 16; r++)
          entry[16 + r] = profile_entry(8 * (2 + (7 * r + z) % 11), 24 * ((r + z) % 3 - 1));
        entry[32] = profile_entry(2 * (z % 3), 0);
        load_zone(z, entry, zone_entry(8, 9 + z % 2, 8, 10 - z % 2));
      end
    endtask

    task wait_finished(int serial, int limit);
      longint deadline;
      deadline = core_cycle + limit;
      while (!finish_cycle.exists(serial) && core_cycle < deadline)
        @(posedge clk_core);
      if (!finish_cycle.exists(serial))
        abort_run($sformatf("transmit %0d did not finish within %0d cycles", serial, limit));
    endtask

    // 13: steering of a transmit taken while the previous one is still in the column pass

    task test_overlap();
      bf_steering set_a;
      bf_steering set_b;
      bf_transmit held;
      string group[6];
      int serial_n;
      int left;
      int from;
      int differ;
      watchdog_cycles = 160000;
      group = '{"AZ_OFF", "AZ_STEP", "ROW_WIN_OFF", "COL_WIN_OFF", "EL_OFF", "EL_STEP"};
      configure(64, 1024, 64);
      load_flat_zones(0, 16, 64);
      set_a = steering_set(1000, 1900, 30, -25, -1, 1, 2048, 64);
      set_b = steering_set(1650, 700, -20, 35, 1, -1, 6144, -96);
      write_steering_set(set_a);
      set_run(1);
      serial_n = model.serial;
      queue_transmit(64, 1024, STYLE_FULL);
      wait_transmit_started(serial_n, 2000);
      core_cycles(2000);
      write_steering_set(set_b);
      queue_transmit(64, 1024, STYLE_FULL);
      wait_transmit_started(serial_n + 1, 40000);
      left = -1;
      if (pending.size() != 0 && pending[0].tx.serial == serial_n)
        left = pending[0].tx.depth - pending[0].data.size() / model.beats_per_time;
      wait_source_empty(40000);
      wait_outputs(20000);
      held = ended[serial_n];
      note($sformatf("overlap: in_start of transmit %0d accepted %0d cycles after the last beat of transmit %0d, with %0d of its output times still to send",
                     serial_n + 1, first_beat_cycle[serial_n + 1] - last_beat_cycle[serial_n], serial_n, left));
      if (first_beat_cycle[serial_n + 1] >= finish_cycle[serial_n] || left <= 0)
        fail($sformatf("overlap: in_start of transmit %0d accepted at cycle %0d, but transmit %0d had sent its last line beat at cycle %0d",
                       serial_n + 1, first_beat_cycle[serial_n + 1], serial_n, finish_cycle[serial_n]));

      // the last output times must tell the two sets apart, and each register group alone
      from = left > 0 ? held.last + 1 - left : held.last + 1 - 127;
      differ = beats_changed_by(held, ended[serial_n + 1].steer, from);
      note($sformatf("overlap: %0d of the last %0d line beats of transmit %0d differ with the next transmit's steering",
                     differ, (held.last + 1 - from) * model.beats_per_time, serial_n));
      if (differ == 0)
        fail("overlap: the next transmit's steering would not change the last output times");
      for (int g = 0; g < 6; g++) begin
        differ = beats_changed_by(held, mixed_set(held.steer, ended[serial_n + 1].steer, g), from);
        if (differ == 0)
          fail($sformatf("overlap: the new %s alone would not change the last output times", group[g]));
      end
      check_no_steps(held, "overlap");
      set_run(0);
      wait_idle(20000);

      note("overlap: back-to-back transmits of one block, new steering for each");
      back_to_back(64, 4, 8000, 0);
      back_to_back(16, 6, 2500, 1);
    endtask

    // Transmits of DEPTH = BURST_LEN, each queued behind the previous one once its own
    // steering is written. out_ready is held low for the first hold cycles, so that a
    // third in_start has to wait while two transmits are held. With few set, only three
    // registers change for each transmit, because ten writes take longer than a
    // transmit of 16 samples.
    task back_to_back(int depth, int count, int hold, bit few);
      bf_steering next_set;
      int first;
      int gap_low;
      int gap_high;
      int gap;
      configure(depth, depth, 64);
      load_flat_zones(0, 1, 64);
      write_steering_set(random_set());
      set_run(1);
      sink_mode = 2;
      fork
        begin
          core_cycles(hold);
          sink_mode = 0;
        end
      join_none
      first = model.serial;
      queue_transmit(depth, depth, STYLE_FULL);
      for (int k = 1; k < count; k++) begin
        wait_transmit_started(first + k - 1, 20000);
        next_set = random_set();
        if (!few) begin
          write_steering_set(next_set);
        end else begin
          case (k % 3)
            0: begin
              reg_write(ADDR_AZ_OFF, next_set.az_off[0]);
              reg_write(ADDR_EL_OFF, next_set.el_off[0]);
              reg_write(ADDR_COL_WIN_OFF, model.shadow.col_win_off == 8'd2 ? 8'hFE : 8'd2);
            end
            1: begin
              reg_write(ADDR_AZ_STEP + 1, next_set.az_step[1]);
              reg_write(ADDR_EL_STEP + lanes - 1, next_set.el_step[lanes - 1]);
              reg_write(ADDR_ROW_WIN_OFF, model.shadow.row_win_off == 8'd1 ? 8'hFF : 8'd1);
            end
            default: begin
              reg_write(ADDR_AZ_OFF + 1, next_set.az_off[1]);
              reg_write(ADDR_EL_OFF + lanes - 1, next_set.el_off[lanes - 1]);
              reg_write(ADDR_AZ_STEP, next_set.az_step[0]);
            end
          endcase
        end
        if (source_q.size() < 48)
          fail($sformatf("back_to_back %0d/%0d: steering for transmit %0d was written with only %0d beats of the previous one left",
                         depth, depth, first + k, source_q.size()));
        queue_transmit(depth, depth, STYLE_FULL);
      end
      wait_source_empty(40000);
      wait_outputs(20000);

      gap_low = 1 << 30;
      gap_high = 0;
      for (int k = 1; k < count; k++) begin
        gap = int'(first_beat_cycle[first + k] - last_beat_cycle[first + k - 1]);
        gap_low = gap < gap_low ? gap : gap_low;
        gap_high = gap > gap_high ? gap : gap_high;
        if (k >= 2 && first_beat_cycle[first + k] < finish_cycle[first + k - 2] - 32)
          fail($sformatf("back_to_back %0d/%0d: in_start of transmit %0d accepted at cycle %0d while transmits %0d and %0d were held (last line beat of %0d at cycle %0d)",
                         depth, depth, first + k, first_beat_cycle[first + k], first + k - 2, first + k - 1,
                         first + k - 2, finish_cycle[first + k - 2]));
        if (beats_changed_by(ended[first + k - 1], ended[first + k].steer, 0) == 0)
          fail($sformatf("back_to_back %0d/%0d: transmit %0d would look the same with the steering of transmit %0d",
                         depth, depth, first + k - 1, first + k));
        check_no_steps(ended[first + k - 1], "back_to_back");
      end
      note($sformatf("back_to_back %0d/%0d: %0d transmits, in_start %0d to %0d cycles after the previous last beat",
                     depth, depth, count, gap_low, gap_high));
      if (gap_high <= 2)
        fail($sformatf("back_to_back %0d/%0d: no in_start had to wait, so the hold of out_ready did not back up the transmits",
                       depth, depth));
      set_run(0);
      wait_idle(20000);
    endtask

    // 14: tap history across coarse-delay steps

    // Beats built from raw samples with the coarse delay that the acquisition buffer
    // applies, for the current tables and shadow steering.
    task queue_raw_transmit(int burst, int depth, int salt);
      beat_t beat;
      int coarse[CHANNELS][];
      int fine0;
      int fine1;
      int position;
      int row;
      int t;
      for (int c = 0; c < CHANNELS; c++) begin
        coarse[c] = new[depth];
        for (int s = 0; s < depth; s++)
          channel_delays(model.shadow, model.zone_len, c, s, coarse[c][s], fine0, fine1);
      end
      for (int n = 0; n < 16 * depth; n++) begin
        position = n % (16 * burst);
        row = position / burst;
        t = (n / (16 * burst)) * burst + position % burst;
        beat.start = n == 0;
        for (int c = 0; c < CHANNELS; c++)
          beat.data[12 * c +: 12] = 12'(raw_sample(salt, row, c, t - coarse[c][t]));
        source_q.push_back(beat);
      end
    endtask

    // Partial beams of the model against the quarter-sample interpolation of the raw
    // samples s(t-I), s(t-I-1) and s(t-I-2), at every row and time up to which each
    // weighted channel has kept its coarse steps at 0 or 1.
    task check_raw_taps(bf_transmit tx, int salt, output int checked, output int skipped);
      int count;
      int coarse[CHANNELS][];
      int fine[2][CHANNELS][];
      int kept_until[CHANNELS];
      bit carried[CHANNELS][int];
      int weight[16];
      int index;
      int tap[3];
      int q;
      longint acc[2];
      int direct;
      int mismatches;
      bit clean;
      count = tx.last + 1;
      checked = 0;
      skipped = 0;
      mismatches = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        coarse[c] = new[count];
        fine[0][c] = new[count];
        fine[1][c] = new[count];
        kept_until[c] = count;
        for (int t = 0; t < count; t++) begin
          channel_delays(tx.steer, tx.zone_len, c, t, coarse[c][t], fine[0][c][t], fine[1][c][t]);
          carried[c][t - coarse[c][t]] = 1'b1;
          if (t >= 1 && kept_until[c] == count && coarse[c][t] - coarse[c][t - 1] != 0
              && coarse[c][t] - coarse[c][t - 1] != 1)
            kept_until[c] = t;
        end
      end
      for (int t = 0; t < count; t++) begin
        model.row_window(model.zone_of(tx, t), tx.steer, weight);
        clean = 1;
        for (int c = 0; c < CHANNELS; c++)
          if (weight[c] != 0 && kept_until[c] <= t)
            clean = 0;
        if (!clean) begin
          skipped += 2 * ROWS;
          continue;
        end
        for (int r = 0; r < ROWS; r++) begin
          for (int c = 0; c < CHANNELS; c++)
            if (tx.sample[r * tx.depth + t][12 * c +: 12] != 12'(raw_sample(salt, r, c, t - coarse[c][t]))) begin
              fail($sformatf("raw taps: beat of transmit %0d row %0d time %0d does not carry raw sample %0d of channel %0d",
                             tx.serial, r, t, t - coarse[c][t], c));
              checked = 0;
              return;
            end
          acc[0] = 0;
          acc[1] = 0;
          for (int c = 0; c < CHANNELS; c++) begin
            for (int k = 0; k < 3; k++) begin
              index = t - coarse[c][t] - k;
              tap[k] = carried[c].exists(index) ? raw_sample(salt, r, c, index) : 0;
            end
            for (int a = 0; a < 2; a++) begin
              q = quarter_delay(fine[a][c][t]);
              if (q < 4)
                acc[a] += longint'(weight[c]) * longint'(4 * tap[0] + q * (tap[1] - tap[0]));
              else
                acc[a] += longint'(weight[c]) * longint'(4 * tap[1] + (q - 4) * (tap[2] - tap[1]));
            end
          end
          for (int a = 0; a < 2; a++) begin
            direct = int'((acc[a] + 512) >>> 10);
            direct = clamp(direct, -32768, 32767);
            if (tx.partial[a][r * tx.partial_count + t] != direct) begin
              mismatches++;
              if (mismatches <= 6)
                fail($sformatf("raw taps: transmit %0d row %0d time %0d beam %0d: model partial beam %0d, from the raw samples %0d",
                               tx.serial, r, t, a, tx.partial[a][r * tx.partial_count + t], direct));
              else
                failures++;
            end
          end
          checked += 2;
        end
      end
      if (mismatches > 6)
        note($sformatf("raw taps: transmit %0d had %0d mismatching partial beams in all", tx.serial, mismatches));
    endtask

    // Profiles whose coarse delay rises by one at chosen times. Every steering set puts
    // the earlier beam at offset (Q10) plus whole samples, so the step times do not move
    // with the steering. Channel 0 takes two beams from 4.75 and 5.5 samples at t = 100
    // to 5.0 and 5.75 at t = 101, where beam 1 needs 0.25 s96 + 0.75 s95. The other
    // channels pick, from the 16 starts that keep the step at 0 or 1, one that puts a
    // step on the zone's first sample, its last, both or neither by turns.
    task load_step_zones(int zone_len, int offset);
      bit [20:0] entry[33];
      int ends[CHANNELS];
      int slope;
      int low;
      int chosen;
      int score;
      int best;
      int at_start;
      int at_end;
      int before_end;
      bit want_start;
      bit want_end;
      int example_start[4];
      int example_slope[4];
      example_start = '{0, 8, 16, 24};
      example_slope = '{0, 16, 24, 255};
      for (int z = 0; z < 4; z++) begin
        for (int c = 0; c < CHANNELS; c++) begin
          if (c == 0) begin
            entry[c] = profile_entry(example_start[z], example_slope[z]);
            continue;
          end
          slope = 130 + (37 * c + 53 * z) % 126;
          want_start = (c + z) % 2 == 0;
          want_end = (c + z) % 3 == 0;
          low = z == 0 ? 8 * (1 + c % 5) : ((ends[c] * 1024 - offset) >>> 7);
          best = -1;
          chosen = low;
          for (int start = low; start < low + 16; start++) begin
            at_start = (start * 128 + offset) >>> 10;
            at_end = (start * 128 + (zone_len - 1) * slope + offset) >>> 10;
            before_end = (start * 128 + (zone_len - 2) * slope + offset) >>> 10;
            if (z > 0 && at_start - ends[c] != 0 && at_start - ends[c] != 1)
              continue;
            score = ((z > 0 && at_start == ends[c] + 1) == want_start ? 2 : 0)
                    + ((at_end == before_end + 1) == want_end ? 1 : 0);
            if (score > best) begin
              best = score;
              chosen = start;
            end
          end
          entry[c] = profile_entry(chosen, slope);
          ends[c] = (chosen * 128 + (zone_len - 1) * slope + offset) >>> 10;
        end
        for (int r = 0; r < 16; r++)
          entry[16 + r] = profile_entry(8 * (r % 4) + 2 * z, 0);
        entry[32] = profile_entry(0, 0);
        load_zone(z, entry, zone_entry(8, 16, 8, 16));
      end
    endtask

    // Profiles that break the rule: coarse delays that fall (channels 1 to 4), rise by
    // two at zone boundaries (5 to 8) or wrap from 511 to -512 samples (9). The rest
    // rise steadily within a zone and fall at its end.
    task load_broken_zones(int zone_len, int offset);
      bit [20:0] entry[33];
      for (int z = 0; z < 4; z++) begin
        for (int c = 0; c < CHANNELS; c++) begin
          if (c >= 1 && c <= 4)
            entry[c] = profile_entry(400 - 30 * z + 8 * c, -150 - 20 * c);
          else if (c >= 5 && c <= 8)
            entry[c] = profile_entry(40 + 16 * z + 3 * c, 0);
          else if (c == 9)
            entry[c] = profile_entry(z == 0 ? 4000 : 4095 - 50 * z, 255);
          else
            entry[c] = profile_entry(16 + 8 * c + 40 * z, 200);
        end
        for (int r = 0; r < 16; r++)
          entry[16 + r] = profile_entry(8 * (r % 4) + 2 * z, 0);
        entry[32] = profile_entry(0, 0);
        load_zone(z, entry, zone_entry(8, 16, 8, 16));
      end
    endtask

    task test_coarse_steps();
      bf_steering sets[3];
      step_count_t n;
      step_count_t total;
      int offset;
      int first;
      int coarse;
      int fine0;
      int fine1;
      watchdog_cycles = 120000;
      offset = 773;
      configure(16, 128, 32);
      load_step_zones(32, offset);

      // beam 1 later by 1.0 to 1.6 samples
      sets[0] = steering_set(offset, offset + 1050, 0, 40, 0, 0, 0, 0);
      // beam 0 later by 1.7 to 1.8 samples, whole samples added per channel
      sets[1] = steering_set(offset + 2048 + 1750, offset + 2048, 1024 + 4, 1024, 0, 0, 0, 0);
      // beam 1 later by 0.75 sample, for channel 0 at t = 100 and 101
      sets[2] = steering_set(offset, offset + 768, 0, 0, 0, 0, 0, 0);
      total = '{default: 0};
      for (int k = 0; k < 3; k++) begin
        count_steps(sets[k], 16, 32, 127, n);
        total.rises += n.rises;
        total.block_starts += n.block_starts;
        total.zone_starts += n.zone_starts;
        total.consecutive += n.consecutive;
        total.late_beam_far += n.late_beam_far;
        total.earlier_beam[0] += n.earlier_beam[0];
        total.earlier_beam[1] += n.earlier_beam[1];
        total.falls += n.falls + n.jumps + n.wraps;
      end
      note($sformatf("coarse_steps: %0d rises by one, %0d on the first sample of a burst, %0d on a zone start, %0d right after another, %0d with the later beam 1 to 7/4 sample on, %0d and %0d with beam 0 and beam 1 earlier",
                     total.rises, total.block_starts, total.zone_starts, total.consecutive, total.late_beam_far,
                     total.earlier_beam[0], total.earlier_beam[1]));
      if (total.falls != 0)
        fail($sformatf("coarse_steps: the tables meant to keep the rule break it %0d times", total.falls));
      if (total.rises == 0 || total.block_starts == 0 || total.zone_starts == 0 || total.consecutive == 0
          || total.late_beam_far == 0 || total.earlier_beam[0] == 0 || total.earlier_beam[1] == 0)
        fail("coarse_steps: the tables miss a kind of coarse step that the run must show");
      channel_delays(sets[2], 32, 0, 100, coarse, fine0, fine1);
      if (coarse != 4 || fine0 != 769 || fine1 != 1537)
        fail($sformatf("coarse_steps: channel 0 at t = 100 has coarse %0d, fine %0d and %0d", coarse, fine0, fine1));
      channel_delays(sets[2], 32, 0, 101, coarse, fine0, fine1);
      if (coarse != 5 || fine0 != 0 || fine1 != 768)
        fail($sformatf("coarse_steps: channel 0 at t = 101 has coarse %0d, fine %0d and %0d", coarse, fine0, fine1));

      first = model.serial;
      for (int k = 0; k < 3; k++) begin
        write_steering_set(sets[k]);
        set_run(1);
        queue_raw_transmit(16, 128, 100 + k);
        wait_source_empty(20000);
        wait_outputs(20000);
        set_run(0);
        check_transmit_taps(first + k, 100 + k);
      end

      note("coarse_steps: tables that break the rule");
      wait_idle(20000);
      load_broken_zones(32, offset);
      count_steps(sets[2], 16, 32, 127, n);
      note($sformatf("coarse_steps: %0d rises by one, %0d falls, %0d rises by two or more, %0d wraps from 511 to -512",
                     n.rises, n.falls, n.jumps, n.wraps));
      if (n.falls == 0 || n.jumps == 0 || n.wraps == 0)
        fail("coarse_steps: the broken tables miss a fall, a jump or a wrap");
      write_steering_set(sets[2]);
      set_run(1);
      queue_raw_transmit(16, 128, 103);
      wait_source_empty(20000);
      wait_outputs(20000);
      check_transmit_taps(first + 3, 103);
      end_of_test();
    endtask

    // before the tables change, since the check reads them
    task check_transmit_taps(int serial, int salt);
      int checked;
      int skipped;
      check_raw_taps(ended[serial], salt, checked, skipped);
      note($sformatf("coarse_steps: transmit %0d, %0d partial beams checked against the raw samples, %0d left out after a broken step",
                     serial, checked, skipped));
      if (checked == 0)
        fail($sformatf("coarse_steps: no partial beam of transmit %0d could be checked against the raw samples", serial));
    endtask

    // 15: transmits cut short in a partial block and in the first block

    task test_partial_block();
      int first;
      watchdog_cycles = 60000;
      configure(16, 128, 64);
      load_flat_zones(0, 2, 64);
      write_steering_set(steering_set(1300, 2100, 25, -30, 1, -1, 3072, 80));
      set_run(1);
      first = model.serial;
      offer_wait_longest = 0;
      queue_transmit(16, 128, STYLE_FULL, 4 * 256 + 16 + 7);
      queue_transmit(16, 128, STYLE_ECHO);
      wait_source_empty(20000);
      wait_outputs(20000);
      if (ended[first].last != 63 || ended[first].expected_beats() != 64 * model.beats_per_time)
        fail($sformatf("partial_block: model ends transmit %0d at %0d", first, ended[first].last));
      check_flags(3'b001, "after an early end inside a block");
      note($sformatf("partial_block: longest wait of an offered beat %0d cycles", offer_wait_longest));
      if (offer_wait_longest > 200)
        fail($sformatf("partial_block: a beat waited %0d cycles", offer_wait_longest));
      check_no_steps(ended[first + 1], "partial_block");
      clear_flags();

      note("partial_block: early end inside the first block");
      offer_wait_longest = 0;
      queue_transmit(16, 128, STYLE_FULL, 100);
      queue_transmit(16, 128, STYLE_FULL);
      wait_source_empty(20000);
      wait_outputs(20000);
      if (!ended[first + 2].empty)
        fail($sformatf("partial_block: model did not take transmit %0d as empty", first + 2));
      check_flags(3'b101, "after an early end inside the first block");
      note($sformatf("partial_block: longest wait of an offered beat %0d cycles", offer_wait_longest));
      if (offer_wait_longest > 200)
        fail($sformatf("partial_block: a beat waited %0d cycles", offer_wait_longest));
      end_of_test();
    endtask

    // 16: beats without in_start after a core reset and after a complete transmit

    task test_orphan_beats();
      bf_steering set;
      longint accepted_before;
      int expected;
      watchdog_cycles = 60000;
      set = steering_set(900, 1700, -15, 20, 0, 1, 2048, -60);
      configure(16, 64, 64);
      load_flat_zones(0, 1, 64);
      write_steering_set(set);
      set_run(1);
      queue_transmit(16, 64, STYLE_FULL);
      queue_transmit(16, 64, STYLE_FULL, 2 * 256, 0);
      while (model.open_tx == null || model.open_tx.beats < 256 + 7 * 16 + 5)
        @(posedge clk_core);
      note("orphan_beats: core reset during row 7 of the second block");
      core_reset_pulse(10);
      wait_core_reset_end();
      configure(16, 64, 64);
      write_steering_set(set);
      expected = source_q.size();
      accepted_before = beats_accepted;
      set_run(1);
      offer_wait_longest = 0;
      wait_source_empty(20000);
      note($sformatf("orphan_beats: %0d orphans accepted of %0d offered, longest wait %0d cycles",
                     beats_accepted - accepted_before, expected, offer_wait_longest));
      if (beats_accepted - accepted_before != expected)
        fail("orphan_beats: not every beat offered after the core reset was accepted");
      if (offer_wait_longest > 64)
        fail($sformatf("orphan_beats: an orphan beat waited %0d cycles", offer_wait_longest));
      check_flags(3'b010, "after orphans that follow a core reset");
      clear_flags();
      queue_transmit(16, 64, STYLE_ECHO);
      wait_source_empty(20000);
      wait_outputs(20000);

      note("orphan_beats: extra beats after a complete transmit");
      queue_transmit(16, 64, STYLE_FULL);
      queue_transmit(16, 64, STYLE_FULL, 300, 0);
      wait_beats_left(300, 20000);
      offer_wait_longest = 0;
      accepted_before = beats_accepted;
      wait_source_empty(20000);
      note($sformatf("orphan_beats: %0d extra beats accepted, longest wait %0d cycles",
                     beats_accepted - accepted_before, offer_wait_longest));
      if (offer_wait_longest > 64)
        fail($sformatf("orphan_beats: an extra beat waited %0d cycles", offer_wait_longest));
      wait_outputs(20000);
      check_flags(3'b010, "after extra beats");
      clear_flags();
      queue_transmit(16, 64, STYLE_FULL);
      wait_source_empty(20000);
      wait_outputs(20000);
      check_no_steps(ended[model.serial - 1], "orphan_beats");
      end_of_test();
    endtask

    // 17: in_ready hold-off at the bounds of the Hold-off table

    function bf_steering with_register(bf_steering base, int addr, bit [31:0] value);
      bf_steering set;
      set = base.copy();
      if (addr == ADDR_AZ_OFF || addr == ADDR_AZ_OFF + 1)
        set.az_off[addr - ADDR_AZ_OFF] = value[19:0];
      else if (addr == ADDR_AZ_STEP || addr == ADDR_AZ_STEP + 1)
        set.az_step[addr - ADDR_AZ_STEP] = value[15:0];
      else if (addr == ADDR_ROW_WIN_OFF)
        set.row_win_off = value[7:0];
      else if (addr == ADDR_COL_WIN_OFF)
        set.col_win_off = value[7:0];
      else if (addr >= ADDR_EL_STEP)
        set.el_step[addr - ADDR_EL_STEP] = value[15:0];
      else
        set.el_off[addr - ADDR_EL_OFF] = value[19:0];
      return set;
    endfunction

    function bit [31:0] steering_field(bf_steering set, int addr);
      if (addr == ADDR_AZ_OFF || addr == ADDR_AZ_OFF + 1)
        return {12'b0, set.az_off[addr - ADDR_AZ_OFF]};
      if (addr == ADDR_AZ_STEP || addr == ADDR_AZ_STEP + 1)
        return {16'b0, set.az_step[addr - ADDR_AZ_STEP]};
      if (addr == ADDR_ROW_WIN_OFF)
        return {24'b0, set.row_win_off};
      if (addr == ADDR_COL_WIN_OFF)
        return {24'b0, set.col_win_off};
      if (addr >= ADDR_EL_STEP)
        return {16'b0, set.el_step[addr - ADDR_EL_STEP]};
      return {12'b0, set.el_off[addr - ADDR_EL_OFF]};
    endfunction

    // kept line beats of a finished transmit that differ from the model's with the set
    // other; -1 where the beats were not kept
    function int kept_differ(bf_transmit tx, bf_steering other);
      bf_transmit copy;
      int differ;
      if (!kept_lines.exists(tx.serial))
        return -1;
      copy = new(tx.serial, tx.burst_len, tx.depth, tx.zone_len, other);
      copy.sample = tx.sample;
      copy.received = tx.received;
      copy.beats = tx.beats;
      model.compute(copy, tx.last);
      differ = 0;
      for (int i = 0; i < copy.expected_beats(); i++)
        if (i >= kept_lines[tx.serial].size() || copy.expect_data[i] != kept_lines[tx.serial][i])
          differ++;
      return differ;
    endfunction

    // core cycle number (count of rising edges of clk_core) at a time shortly ahead
    function longint cycle_at(realtime t);
      return core_cycle + longint'($floor((t - last_core_rise) / period_ns));
    endfunction

    // Back-to-back transmits with out_ready at 1 and ZONE_LEN = BURST_LEN, so that zones
    // change at every block. One steering write early in each transmit.
    task holdoff_chain(int burst, int depth, int count);
      int first;
      int gap;
      int gap_high;
      configure(burst, depth, burst);
      write_steering_set(random_set());
      set_run(1);
      core_cycles(100);
      holdoff_section_start();
      first = model.serial;
      for (int k = 0; k < count; k++)
        queue_transmit(burst, depth, STYLE_FULL);
      for (int k = 0; k < count; k++) begin
        wait_transmit_started(first + k, 40 * 16 * depth + 4000);
        if (k < count - 1) begin
          core_cycles(40);
          reg_write(ADDR_AZ_OFF, 32'(rng_test.range(-3000, 3000)));
        end
      end
      wait_source_empty(40 * 16 * depth);
      wait_outputs(20000);
      gap_high = 0;
      for (int k = 1; k < count; k++) begin
        gap = int'(first_beat_cycle[first + k] - last_beat_cycle[first + k - 1]);
        gap_high = gap > gap_high ? gap : gap_high;
      end
      holdoff_section_report($sformatf("back to back %0d/%0d, ZONE_LEN %0d", burst, depth, burst));
      note($sformatf("holdoff back to back %0d/%0d: %0d transmits, each in_start at most %0d cycles after the previous last beat",
                     burst, depth, count, gap_high));
      if (hold_section_count[HOLD_START] < count)
        fail($sformatf("holdoff back to back %0d/%0d: only %0d of %0d in_start beats were judged",
                       burst, depth, hold_section_count[HOLD_START], count));
      if (hold_section_count[HOLD_TRANSMIT] < count * (16 * depth - 1))
        fail($sformatf("holdoff back to back %0d/%0d: only %0d beats inside a transmit were judged",
                       burst, depth, hold_section_count[HOLD_TRANSMIT]));
      set_run(0);
      wait_idle(20000);
    endtask

    // A chain of 16/16 transmits. For each point the next transmit is queued behind the
    // current one with its in_start held back, and a steering write (or a run of writes)
    // is raised so that the in_start beat arrives offset cycles after the first core edge
    // that follows the rise of ctrl_req (negative: before it). Each write must apply to the
    // transmit whose in_start is accepted after its ctrl_ack rises.
    task holdoff_sweep(int points, int offset_low, int offset_step, int wrap, int writes, string what);
      int        first;
      int        offset;
      int        k;
      longint    w_pred;
      realtime   t0;
      int        addr[3];
      bit [31:0] value[3];
      bit [31:0] old_value[3];
      bit [31:0] mask;
      bit        known;
      longint    req_cycle[int];
      longint    ack_cycle[int];
      bit [31:0] new_of[int];
      bit [31:0] old_of[int];
      longint    arrival[int];
      longint    accepted_at[int];
      int        hold[int];
      int        seen_offsets[int];
      int        to_next;
      int        to_later;
      int        differ;
      bit        applies;
      bf_transmit tx;
      bf_steering other;
      addr = '{ADDR_AZ_OFF, ADDR_AZ_OFF + 1, ADDR_AZ_STEP};
      first = model.serial;
      holdoff_section_start();
      start_release = 0;
      queue_transmit(16, 16, STYLE_FULL);
      for (int p = 0; p < points; p++) begin
        offset = offset_low + (p % wrap) * offset_step;
        wait_transmit_started(first + p, 4000);
        start_release = 64'sh3FFF_FFFF_FFFF_FFFF;
        queue_transmit(16, 16, STYLE_FULL);
        while (source_q.size() > 256 || in_valid === 1'b1)
          @(posedge clk_core);
        settle_ctrl();
        t0 = $realtime - 0.001;
        k = 1;
        forever begin
          w_pred = cycle_at(t0 + 10.0 * k) + 1;
          if (w_pred + offset >= core_cycle + 2)
            break;
          k++;
        end
        start_release = w_pred + offset;
        repeat (k - 1)
          settle_ctrl();
        for (int i = 0; i < writes; i++) begin
          model.read_register(addr[i], old_value[i], mask, known);
          // the two beams stay within 7/4 sample, so that no fine delay is clamped and
          // every write changes the line beats
          if (addr[i] == ADDR_AZ_STEP)
            value[i] = 32'(((p * 37 + 13) % 61) - 30);
          else if (i == 0)
            value[i] = 32'(1000 + (p * 523) % 1401 - 700);
          else
            value[i] = 32'(1200 + (p * 331 + 600) % 1401 - 700);
          value[i] = value[i] & (addr[i] == ADDR_AZ_STEP ? 32'hFFFF : 32'hF_FFFF);
          if (value[i] == old_value[i])
            value[i] = (value[i] + 32'd77) & (addr[i] == ADDR_AZ_STEP ? 32'hFFFF : 32'hF_FFFF);
          reg_write(addr[i], value[i]);
          req_cycle[3 * p + i] = steer_windows[$].req;
          ack_cycle[3 * p + i] = steer_windows[$].acked ? steer_windows[$].ack : -1;
          new_of[3 * p + i] = value[i];
          old_of[3 * p + i] = old_value[i];
        end
        wait_transmit_started(first + p + 1, 4000);
        arrival[p] = start_offered_cycle + 1;
        accepted_at[p] = start_accepted_cycle;
        hold[p] = hold_last_start_accept == accepted_at[p] ? hold_last_start_cycles : -1;
        seen_offsets[int'(arrival[p] - (req_cycle[3 * p] + 1))] = 1;
      end
      start_release = 0;
      wait_source_empty(20000);
      wait_outputs(20000);
      holdoff_section_report($sformatf("sweep, %s", what));

      // which transmit each write applies to
      to_next = 0;
      to_later = 0;
      for (int p = 0; p < points; p++) begin
        string text;
        tx = ended[first + p + 1];
        text = "";
        for (int i = 0; i < writes; i++) begin
          applies = ack_cycle[3 * p + i] >= 0 && ack_cycle[3 * p + i] < accepted_at[p];
          if (applies)
            to_next++;
          else
            to_later++;
          if (steering_field(tx.steer, addr[i]) != (applies ? new_of[3 * p + i] : old_of[3 * p + i]))
            fail($sformatf("holdoff sweep: the model's set of transmit %0d does not follow write %0d (ctrl_ack at cycle %0d, in_start accepted at %0d)",
                           tx.serial, i, ack_cycle[3 * p + i], accepted_at[p]));
          other = with_register(tx.steer, addr[i], applies ? old_of[3 * p + i] : new_of[3 * p + i]);
          if (beats_changed_by(tx, other, 0) == 0)
            fail($sformatf("holdoff sweep: transmit %0d would send the same line beats whether or not write %0d applied to it",
                           tx.serial, i));
          differ = kept_differ(tx, tx.steer);
          if (differ != 0 && kept_differ(tx, other) == 0)
            fail($sformatf("holdoff sweep, %s, point %0d: the design applied write %0d of 0x%03h (ctrl_req at cycle %0d, ctrl_ack at cycle %0d) to transmit %0d %s, although its in_start beat (offered at cycle %0d) was accepted at cycle %0d",
                           what, p, i, addr[i], req_cycle[3 * p + i], ack_cycle[3 * p + i], tx.serial,
                           applies ? "not at all (it kept the old value)" : "already", arrival[p], accepted_at[p]));
          text = {text, $sformatf(" write %0d: ctrl_req %0d, ctrl_ack %0d, applies to transmit %0d;", i,
                                  req_cycle[3 * p + i], ack_cycle[3 * p + i], applies ? tx.serial : tx.serial + 1)};
        end
        note($sformatf("holdoff sweep, %s, offset %0d: in_start offered at cycle %0d, accepted at %0d, hold-off %0d;%s",
                       what, int'(arrival[p] - (req_cycle[3 * p] + 1)), arrival[p], accepted_at[p], hold[p], text));
      end
      note($sformatf("holdoff sweep, %s: %0d points at %0d distinct offsets; %0d writes applied to the transmit behind, %0d to the one after",
                     what, points, seen_offsets.num(), to_next, to_later));
      if (to_next == 0 || to_later == 0)
        fail($sformatf("holdoff sweep, %s: the writes did not fall on both sides of the in_start boundary", what));
    endtask

    // Transmit A, then B cut short by the in_start of C, which has to wait until A has
    // sent its last line beat. Column delays at 63 keep A's column pass as long as it gets.
    task holdoff_early(int burst, int depth, int b_beats);
      int first;
      configure(burst, depth, 64);
      set_run(1);
      core_cycles(100);
      holdoff_section_start();
      first = model.serial;
      queue_transmit(burst, depth, STYLE_FULL);
      queue_transmit(burst, depth, STYLE_FULL, b_beats);
      queue_transmit(burst, depth, STYLE_ECHO);
      wait_source_empty(40 * 16 * depth);
      wait_outputs(20000);
      holdoff_section_report($sformatf("early end %0d/%0d, %0d beats in the early-ended transmit", burst, depth, b_beats));
      note($sformatf("holdoff early end %0d/%0d, B of %0d beats: in_start of C offered at cycle %0d, accepted at %0d (hold-off %0d); A's last beat at %0d, its last line beat at %0d; accepted %0d cycles after A's last beat and %0d after its last line beat",
                     burst, depth, b_beats, start_offered_cycle + 1, first_beat_cycle[first + 2],
                     hold_last_start_accept == first_beat_cycle[first + 2] ? hold_last_start_cycles : -1,
                     last_beat_cycle[first], finish_cycle[first],
                     first_beat_cycle[first + 2] - last_beat_cycle[first],
                     first_beat_cycle[first + 2] - finish_cycle[first]));
      if (hold_last_start_accept != first_beat_cycle[first + 2] || hold_last_start_class != HOLD_EARLY)
        fail($sformatf("holdoff early end %0d/%0d: the in_start of C was not judged as an early end", burst, depth));
      if (first_beat_cycle[first + 2] < finish_cycle[first] - 32)
        fail($sformatf("holdoff early end %0d/%0d: in_start of C accepted at cycle %0d while A and B were held (A's last line beat at %0d)",
                       burst, depth, first_beat_cycle[first + 2], finish_cycle[first]));
      check_flags(b_beats < 16 * burst ? 3'b101 : 3'b001, "after the early end");
      clear_flags();
      set_run(0);
      wait_idle(20000);
    endtask

    task test_holdoff();
      bit [20:0] entry[33];
      watchdog_cycles = 1500000;
      keep_lines = 1;
      hold_verbose = 400;
      configure(16, 1024, 16);
      load_flat_zones(0, 64, 16);
      note("holdoff: back-to-back transmits with out_ready at 1");
      holdoff_chain(16, 16, 8);
      holdoff_chain(16, 1024, 3);
      holdoff_chain(64, 64, 8);
      holdoff_chain(64, 1024, 3);

      note("holdoff: steering writes across the in_start boundary");
      configure(16, 16, 16);
      write_steering_set(steering_set(1000, 1200, 10, -10, 0, 0, 3072, 40));
      set_run(1);
      core_cycles(100);
      holdoff_sweep(60, -12, 1, 60, 1, "one write");
      holdoff_sweep(36, 4, 1, 12, 1, "one write near the boundary");
      holdoff_sweep(16, -6, 10, 16, 3, "three writes");
      set_run(0);
      wait_idle(20000);

      note("holdoff: in_start that ends a transmit early and waits for the transmit before");
      for (int z = 0; z < 4; z++) begin
        for (int c = 0; c < 16; c++)
          entry[c] = profile_entry(24 + 9 * c, 0);
        for (int r = 0; r < 16; r++)
          entry[16 + r] = profile_entry(8 * (2 + (7 * r + z) % 11), 24 * ((r + z) % 3 - 1));
        entry[32] = profile_entry(2047, 0);
        load_zone(z, entry, zone_entry(8, 9 + z % 2, 8, 10 - z % 2));
      end
      holdoff_early(64, 256, 1);
      holdoff_early(64, 256, 16 * 64 + 10);
      holdoff_early(16, 256, 1);
      holdoff_early(16, 256, 16 * 16 + 10);

      note("holdoff: the same early end with column delays of 2 to 12 samples");
      for (int z = 0; z < 4; z++) begin
        for (int c = 0; c < 16; c++)
          entry[c] = profile_entry(24 + 9 * c, 0);
        for (int r = 0; r < 16; r++)
          entry[16 + r] = profile_entry(8 * (2 + (7 * r + z) % 11), 24 * ((r + z) % 3 - 1));
        entry[32] = profile_entry(0, 0);
        load_zone(z, entry, zone_entry(8, 9 + z % 2, 8, 10 - z % 2));
      end
      holdoff_early(64, 256, 1);
      keep_lines = 0;
      hold_verbose = 20;
    endtask

    // 18: control reset at a spread of phases against the core's answer

    int phase_trials[4][2];
    int phase_answered_first[4][2];
    int phase_landed[4][2];

    // kind 0: zone table read, 1: zone table write, 2: steering write, 3: DEPTH write, all
    // with RUN 0 on an idle core. The request rises on a falling edge of clk_ctrl; rst_ctrl_n falls delta ns
    // later (earlier where negative), at any phase of clk_ctrl.
    task phase_trial(int kind, bit hold, real delta);
      bit        we;
      int        addr;
      int        check_addr;
      bit [31:0] data;
      bit [31:0] old_value;
      bit [31:0] check_value;
      bit [31:0] mask;
      bit        known;
      bit        seen;
      bit        err;
      bit [31:0] rdata;
      int        edges;
      bit        answered_first;
      longint    raise_cycle;
      string     where;
      where = $sformatf("ctrl_phase kind %0d %s, reset %0.3f ns after the request", kind, hold ? "held" : "dropped", delta);
      case (kind)
        0: begin
          we = 0;
          addr = ADDR_ZONE + 3;
          data = '0;
          check_addr = ADDR_ZONE + 4;
        end
        1: begin
          we = 1;
          addr = ADDR_ZONE + 3;
          model.read_register(addr, old_value, mask, known);
          data = old_value ^ 32'h00A5_A5A5;
          check_addr = ADDR_ZONE + 4;
        end
        2: begin
          we = 1;
          addr = ADDR_AZ_OFF + 1;
          model.read_register(addr, old_value, mask, known);
          data = old_value ^ 32'h0005_5AA5;
          check_addr = ADDR_EL_OFF;
        end
        default: begin
          we = 1;
          addr = ADDR_DEPTH;
          model.read_register(addr, old_value, mask, known);
          data = old_value == 64 ? 128 : 64;
          check_addr = ADDR_ZONE_LEN;
        end
      endcase
      while (ctrl_lock)
        @(posedge clk_ctrl);
      ctrl_lock = 1;
      settle_ctrl();
      fork
        begin
          #(30.0 - 0.001 + delta);
          next_rst_ctrl_n = 1'b0;
          rst_ctrl_n = 1'b0;
        end
      join_none
      settle_ctrl();
      settle_ctrl();
      next_we = we;
      next_addr = 12'(addr);
      next_wdata = data;
      next_req = 1'b1;
      settle_ctrl();
      raise_cycle = core_cycle;
      answered_first = 0;
      while (ctrl_low_edges < CTRL_RESET_EDGES + 4) begin
        @(posedge clk_ctrl);
        #0.001;
        if (ctrl_low_edges < CTRL_RESET_EDGES && ctrl_ack === 1'b1)
          answered_first = 1;
      end
      if (!hold) begin
        next_req = 1'b0;
        next_we = 1'b0;
      end
      ctrl_cycles(1);
      next_rst_ctrl_n = 1'b1;
      settle_ctrl();
      while (ctrl_high_edges < CTRL_RESET_EDGES) begin
        @(posedge clk_ctrl);
        #0.001;
      end
      if (hold) begin
        ctrl_wait_ack(20, seen, err, rdata, edges);
        if (!seen)
          fail($sformatf("%s: request held across the control reset was never answered", where));
        else if (!err)
          fail($sformatf("%s: request held across the control reset was answered without ctrl_err", where));
        else if (rdata !== '0)
          fail($sformatf("%s: refused request returned ctrl_rdata %h", where, rdata));
        ctrl_drop();
      end else begin
        for (int i = 0; i < 24; i++) begin
          @(posedge clk_ctrl);
          if (ctrl_ack === 1'b1 || ctrl_err === 1'b1)
            fail($sformatf("%s: ctrl_ack %b ctrl_err %b %0d control cycles after the reset, for a request dropped during it",
                           where, ctrl_ack, ctrl_err, i));
        end
      end
      // the next request is answered, with its own data
      ctrl_raise(0, 12'(check_addr), '0);
      ctrl_wait_ack(40, seen, err, rdata, edges);
      model.read_register(check_addr, check_value, mask, known);
      if (!seen)
        fail($sformatf("%s: the next request was not answered", where));
      else if (err || (rdata & mask) !== (check_value & mask))
        fail($sformatf("%s: the next request (read of 0x%03h) was answered with ctrl_err %0d and %h, expected %h",
                       where, check_addr, err, rdata, check_value));
      else if (period_ns <= 0.95 && edges > 17)
        fail($sformatf("%s: the next request was answered after %0d control cycles", where, edges - 1));
      ctrl_drop();
      // a write may or may not have landed
      if (we) begin
        ctrl_raise(0, 12'(addr), '0);
        ctrl_wait_ack(40, seen, err, rdata, edges);
        if (!seen || err)
          fail($sformatf("%s: read-back of 0x%03h was not answered", where, addr));
        else if ((rdata & mask) == (data & mask)) begin
          model.write_register(addr, data);
          phase_landed[kind][hold]++;
        end else if ((rdata & mask) != (old_value & mask))
          fail($sformatf("%s: 0x%03h reads %h, neither the old value %h nor the written %h",
                         where, addr, rdata, old_value, data));
        ctrl_drop();
      end
      ctrl_lock = 0;
      phase_trials[kind][hold]++;
      if (answered_first)
        phase_answered_first[kind][hold]++;
    endtask

    task test_ctrl_phase();
      string kind_name[4];
      watchdog_cycles = 600000;
      kind_name = '{"zone table read", "zone table write", "steering write", "DEPTH write"};
      configure(16, 64, 32);
      load_flat_zones(0, 2, 32);
      reg_write_ok(ADDR_ZONE + 3, 32'h0123456);
      reg_write_ok(ADDR_ZONE + 4, 32'h0654321);
      reg_write(ADDR_EL_OFF, 32'h3_1234);
      reg_write(ADDR_AZ_OFF + 1, 32'h0_0F0F);
      core_cycles(100);
      for (int kind = 0; kind < 4; kind++)
        for (int hold = 0; hold < 2; hold++) begin
          phase_trials[kind][hold] = 0;
          phase_answered_first[kind][hold] = 0;
          phase_landed[kind][hold] = 0;
          for (int j = 0; j < 72; j++)
            phase_trial(kind, hold[0], -24.0 + 0.941 * real'(j) + 0.013 * real'(j % 5));
          note($sformatf("ctrl_phase: %s, request %s: %0d trials, %0d answered before the reset acted, %0d writes landed",
                         kind_name[kind], hold ? "held across the reset" : "dropped during the reset",
                         phase_trials[kind][hold], phase_answered_first[kind][hold], phase_landed[kind][hold]));
        end
      // traffic still runs after the control resets
      configure(16, 64, 32);
      set_run(1);
      queue_transmit(16, 64, STYLE_ECHO);
      end_of_test();
    endtask


    // 19: transmit count over back-to-back transmits

    bit tx_reader_on = 0;
    bit tx_reader_running = 0;
    int tx_busy_reads = 0;

    // TX_COUNT reads at random spacing while the sequence runs; each is judged by reg_access
    task tx_count_reader();
      bit [31:0] rdata;
      tx_reader_running = 1;
      while (tx_reader_on) begin
        if (model.run && core_state() == CORE_BUSY)
          tx_busy_reads++;
        reg_read(ADDR_TX_COUNT, rdata);
        ctrl_cycles(rng_reader.range(0, 12));
      end
      tx_reader_running = 0;
    endtask

    task stop_tx_count_reader();
      tx_reader_on = 0;
      while (tx_reader_running)
        @(posedge clk_ctrl);
    endtask

    // Complete, early-ended, empty, complete, orphans and complete, back to back. Four of
    // these send line beats and must be counted.
    task tx_count_phase(int burst, int depth, int cut_blocks);
      bit [31:0] count_before;
      bit [31:0] count_after;
      bit        err;
      int        busy_before;
      configure(burst, depth, 64);
      write_steering_set(random_set());
      reg_read(ADDR_TX_COUNT, count_before);
      set_run(1);
      busy_before = tx_busy_reads;
      tx_reader_on = 1;
      fork
        tx_count_reader();
      join_none
      queue_transmit(burst, depth, STYLE_FULL);
      queue_transmit(burst, depth, STYLE_ECHO, cut_blocks * 16 * burst + 10);
      queue_transmit(burst, depth, STYLE_FULL, 100);
      queue_transmit(burst, depth, STYLE_FULL);
      queue_orphans(40);
      queue_transmit(burst, depth, STYLE_ECHO);

      // refused writes in mid-traffic; the reads that follow show that they had no effect
      wait_beats_left(16 * depth / 2, 40 * 16 * depth);
      reg_write_err(ADDR_TX_COUNT, 32'h0000_FFFF, err);
      reg_write_err(ADDR_TX_COUNT, 32'h0000_0000, err);

      wait_source_empty(40 * 16 * depth);
      wait_outputs(20000);
      core_cycles(20);
      stop_tx_count_reader();
      reg_read(ADDR_TX_COUNT, count_after);
      note($sformatf("tx_count %0d/%0d: TX_COUNT went from %0d to %0d over 6 transmits, %0d reads while busy with RUN 1",
                     burst, depth, count_before[15:0], count_after[15:0], tx_busy_reads - busy_before));
      if (16'(count_after[15:0] - count_before[15:0]) != 16'd4)
        fail($sformatf("tx_count %0d/%0d: TX_COUNT rose by %0d over four transmits with line beats, one empty and orphans",
                       burst, depth, 16'(count_after[15:0] - count_before[15:0])));
      if (tx_busy_reads - busy_before < 10)
        fail($sformatf("tx_count %0d/%0d: only %0d TX_COUNT reads were made while the core was busy",
                       burst, depth, tx_busy_reads - busy_before));
      check_flags(3'b111, "after the counted transmits");
      clear_flags();
      set_run(0);
      wait_idle(20000);
    endtask

    // A FLAGS write followed at once by a TX_COUNT read. An orphan beat sets ORPHAN again
    // between the two, so a FLAGS write sent again with the read would clear it.
    task flags_then_tx_count(string where);
      bit [31:0] rdata;
      longint    orphan_cycle;
      queue_orphans(1);
      wait_source_empty(2000);
      core_cycles(80);
      reg_write(ADDR_FLAGS, 32'h2);
      queue_orphans(1);
      reg_read(ADDR_TX_COUNT, rdata);
      orphan_cycle = last_accept_cycle;
      if (orphan_cycle >= tx_read_edge)
        fail($sformatf("%s: the orphan beat was accepted at cycle %0d, not before the read reached the core (%0d)",
                       where, orphan_cycle, tx_read_edge));
      check_flags(3'b010, $sformatf("%s, TX_COUNT read after a FLAGS write", where));
      clear_flags();
    endtask

    // The requester may change ctrl_we, ctrl_addr and ctrl_wdata once ctrl_ack is 1. The
    // answer must stay as it was (control monitor) and the new values must not be executed.
    task change_after_ack(bit we, int addr, bit [31:0] data, bit other_we, int other_addr,
                          bit [31:0] other_data, output bit err, output bit [31:0] rdata);
      bit seen;
      int edges;
      while (ctrl_lock)
        @(posedge clk_ctrl);
      ctrl_lock = 1;
      ctrl_raise(we, 12'(addr), data);
      ctrl_wait_ack(40, seen, err, rdata, edges);
      if (!seen)
        abort_run($sformatf("read or write of 0x%03h was not answered", addr));
      next_we = other_we;
      next_addr = 12'(other_addr);
      next_wdata = other_data;
      ctrl_cycles(8);
      ctrl_drop();
      ctrl_lock = 0;
    endtask

    task test_tx_count();
      bit [31:0] rdata;
      bit        err;
      longint    reads_before;
      watchdog_cycles = 200000;
      reads_before = tx_count_reads;
      configure(16, 256, 64);
      load_flat_zones(0, 5, 64);

      note("tx_count: back-to-back transmits at 16/256");
      tx_count_phase(16, 256, 3);
      note("tx_count: back-to-back transmits at 64/320");
      tx_count_phase(64, 320, 1);

      note("tx_count: TX_COUNT read right after a FLAGS write");
      configure(16, 64, 64);
      write_steering_set(random_set());
      set_run(1);
      for (int k = 0; k < 4; k++)
        flags_then_tx_count($sformatf("idle core, try %0d", k));

      // with a transmit in flight, and the reader running
      tx_reader_on = 1;
      fork
        tx_count_reader();
      join_none
      for (int k = 0; k < 3; k++) begin
        queue_transmit(16, 64, STYLE_FULL);
        wait_beats_left(40 * (k + 1), 20000);
        reg_write(ADDR_FLAGS, 32'h7);
        reg_read(ADDR_TX_COUNT, rdata);
        wait_source_empty(20000);
      end
      wait_outputs(20000);
      stop_tx_count_reader();
      reg_read(ADDR_TX_COUNT, rdata);

      note("tx_count: request inputs changed while ctrl_ack is 1");
      queue_orphans(1);
      wait_source_empty(2000);
      core_cycles(80);
      change_after_ack(0, ADDR_TX_COUNT, '0, 1, ADDR_FLAGS, 32'h7, err, rdata);
      if (err)
        fail("TX_COUNT read refused before its inputs changed");
      else
        check_tx_count(rdata, "read of 0x015 whose inputs changed after ctrl_ack");
      change_after_ack(0, ADDR_ID, '0, 1, ADDR_CTRL, 32'h0, err, rdata);
      if (err || rdata !== model.id_value())
        fail($sformatf("ID read whose inputs changed after ctrl_ack: ctrl_err %0d, %h", err, rdata));
      change_after_ack(0, ADDR_STATUS, '0, 1, ADDR_FLAGS, 32'h7, err, rdata);
      if (err || rdata[2:0] !== 3'b100)
        fail($sformatf("STATUS read whose inputs changed after ctrl_ack: ctrl_err %0d, %b", err, rdata[2:0]));
      change_after_ack(1, ADDR_TX_COUNT, 32'h0, 0, ADDR_ID, '0, err, rdata);
      if (!err || rdata !== '0)
        fail($sformatf("TX_COUNT write whose inputs changed after ctrl_ack: ctrl_err %0d, %h", err, rdata));
      change_after_ack(0, 'h3FF, '0, 0, ADDR_TX_COUNT, '0, err, rdata);
      if (!err || rdata !== '0)
        fail($sformatf("unmapped read whose inputs changed after ctrl_ack: ctrl_err %0d, %h", err, rdata));
      check_flags(3'b010, "after requests whose inputs changed after ctrl_ack");
      reg_read(ADDR_CTRL, rdata);
      if (rdata[0] !== 1'b1)
        fail("RUN changed after a request whose inputs changed after ctrl_ack");
      reg_read(ADDR_TX_COUNT, rdata);
      end_of_test();
      $display("FIGURE tx_count_reads %0d", tx_count_reads - reads_before);
    endtask

    // 20: TX_COUNT reads swept across the edge on which a last line beat is taken

    task test_tx_count_lag();
      bit [31:0] rdata;
      realtime   sample_time;
      longint    predicted;
      longint    taken;
      int        offset;
      int        included[int];
      int        excluded[int];
      int        included_max;
      int        excluded_min;
      bit [15:0] before_beat;
      watchdog_cycles = 120000;
      configure(16, 16, 16);
      load_flat_zones(0, 1, 16);
      write_steering_set(random_set());
      set_run(1);
      sink_mode = 3;
      sink_release = -1;
      included_max = -100;
      excluded_min = 100;
      for (int p = 0; p < 48; p++) begin
        offset = -5 + p % 12;
        queue_transmit(16, 16, STYLE_FULL);
        wait_beats_left(0, 4000);
        while (!(out_valid === 1'b1 && out_last === 1'b1 && out_ready === 1'b0))
          @(posedge clk_core);

        // the request will rise on the next falling edge of clk_ctrl and be sampled 5 ns later
        settle_ctrl();
        sample_time = $realtime - 0.001 + 15.0;
        predicted = cycle_at(sample_time) + 1;
        sink_release = predicted + offset;
        before_beat = model.tx_count_at(core_cycle);
        reg_read(ADDR_TX_COUNT, rdata);
        while (core_cycle < sink_release)
          @(posedge clk_core);
        sink_release = -1;
        taken = last_out_last_cycle;
        offset = int'(taken - tx_read_edge);
        if (rdata[15:0] == 16'(before_beat + 1)) begin
          included[offset]++;
          if (offset > included_max)
            included_max = offset;
        end else if (rdata[15:0] == before_beat) begin
          excluded[offset]++;
          if (offset < excluded_min)
            excluded_min = offset;
        end
      end
      sink_mode = 0;
      for (int d = -5; d <= 6; d++) begin
        note($sformatf("tx_count_lag: last line beat taken on edge %s: %0d reads included it, %0d did not",
                       edge_name(d), included.exists(d) ? included[d] : 0, excluded.exists(d) ? excluded[d] : 0));
        if (!included.exists(d) && !excluded.exists(d))
          fail($sformatf("tx_count_lag: no read had its last line beat taken on edge %s", edge_name(d)));
      end
      note($sformatf("tx_count_lag: %0d reads with clk_ctrl and clk_core rising in the same time step",
                     tx_count_coincident));
      $display("FIGURE tx_count_lag_included_max %0d", included_max);
      $display("FIGURE tx_count_lag_excluded_min %0d", excluded_min);
      end_of_test();
    endtask

    // 21: core reset and control reset in mid-traffic

    task test_tx_count_reset();
      bit [31:0] rdata;
      bit [31:0] count_before;
      bit        err;
      bit        seen;
      realtime   ack_time;
      int        first;
      watchdog_cycles = 80000;
      configure(16, 64, 64);
      load_flat_zones(0, 1, 64);
      write_steering_set(random_set());
      set_run(1);
      first = model.serial;
      for (int k = 0; k < 4; k++)
        queue_transmit(16, 64, STYLE_FULL);
      wait_finished(first + 1, 20000);
      wait_beats_left(16 * 64 + 300, 20000);
      reg_read(ADDR_TX_COUNT, count_before);
      if (count_before[15:0] < 16'd2)
        fail($sformatf("tx_count_reset: TX_COUNT reads %0d after two transmits", count_before[15:0]));

      note("tx_count_reset: core reset in mid-traffic");
      drop_queued_beats();
      next_rst_core_n = 1'b0;
      settle_core();
      ctrl_cycles(4);
      raw_access(0, ADDR_STATUS, '0, 5, seen, err, rdata, ack_time);
      if (!seen || err || rdata[2:0] !== 3'b001)
        fail($sformatf("tx_count_reset: STATUS during a core reset in mid-traffic: answered %0d, ctrl_err %0d, %b, expected in reset, not busy and RUN 0",
                       seen, err, rdata[2:0]));
      next_rst_core_n = 1'b1;
      settle_core();
      wait_core_reset_end();
      reg_read(ADDR_TX_COUNT, rdata);
      note($sformatf("tx_count_reset: TX_COUNT %0d before the core reset, %0d in the first cycle after it",
                     count_before[15:0], rdata[15:0]));
      if (rdata !== 32'h0)
        fail($sformatf("tx_count_reset: TX_COUNT reads %h in the first cycle after a core reset, expected 0", rdata));
      reg_write_err(ADDR_TX_COUNT, 32'h0000_0005, err);
      reg_read(ADDR_TX_COUNT, rdata);

      configure(16, 64, 64);
      write_steering_set(random_set());
      set_run(1);
      first = model.serial;
      for (int k = 0; k < 4; k++)
        queue_transmit(16, 64, STYLE_ECHO);
      wait_finished(first + 1, 20000);
      wait_beats_left(16 * 64 + 500, 20000);

      note("tx_count_reset: control reset in mid-traffic");
      reg_read(ADDR_TX_COUNT, count_before);
      next_rst_ctrl_n = 1'b0;
      settle_ctrl();
      ctrl_cycles(6);
      next_rst_ctrl_n = 1'b1;
      settle_ctrl();
      while (ctrl_high_edges < CTRL_RESET_EDGES)
        @(posedge clk_ctrl);
      reg_read(ADDR_TX_COUNT, rdata);
      note($sformatf("tx_count_reset: TX_COUNT %0d before the control reset, %0d in the first cycle after it",
                     count_before[15:0], rdata[15:0]));
      if (rdata[15:0] < count_before[15:0] || rdata[31:16] != '0)
        fail($sformatf("tx_count_reset: TX_COUNT reads %h in the first cycle after a control reset, %0d before it",
                       rdata, count_before[15:0]));
      ctrl_reset_during(0, ADDR_TX_COUNT, '0, "TX_COUNT read");
      reg_read(ADDR_TX_COUNT, rdata);
      end_of_test();
      reg_read(ADDR_TX_COUNT, rdata);
      note($sformatf("tx_count_reset: TX_COUNT %0d after the four transmits since the core reset", rdata[15:0]));
      if (rdata !== 32'd4)
        fail($sformatf("tx_count_reset: TX_COUNT reads %h after four transmits since the core reset", rdata));
    endtask

    // 22: core reset while the answer of a core register crosses back

    // Predicts E for a request that is raised now. It rises on the next falling edge of
    // clk_ctrl and is sampled on the rising edge 5 ns later. A sample time within 50 ps
    // of a core edge is passed over, because E would then hang on the order of two
    // edges in one time step.
    task next_request_edge(output longint edge_e);
      realtime sample_time;
      real     phase;
      bit      clear;
      clear = 0;
      while (!clear) begin
        settle_ctrl();
        sample_time = $realtime - 0.001 + 15.0;
        phase = (sample_time - last_core_rise) / period_ns;
        phase = (phase - $floor(phase)) * period_ns;
        clear = phase > 0.05 && phase < period_ns - 0.05;
      end
      edge_e = cycle_at(sample_time) + 1;
    endtask

    longint entry_seen = -1;
    bit     entry_released = 0;

    // rst_core_n falls on the falling clk_core edge before edge entry - 3, so that the core
    // enters reset on edge entry, and rises 60 ns after it fell
    task reset_on_entry(longint entry);
      realtime fall_time;
      while (core_cycle < entry - CORE_RESET_EDGES) begin
        @(posedge clk_core);
        #0.001;
      end
      next_rst_core_n = 1'b0;
      settle_core();
      fall_time = $realtime - 0.001;
      while (core_low_edges < CORE_RESET_EDGES) begin
        @(posedge clk_core);
        #0.001;
      end
      entry_seen = core_cycle;
      #(fall_time + 60.0 - $realtime);
      next_rst_core_n = 1'b1;
      rst_core_n = 1'b1;
      entry_released = 1;
    endtask

    // An access whose request is held until ctrl_ack is seen, with the core entering
    // reset on edge E + entry. Returns E and the edge on which the core monitor saw the
    // reset act.
    task access_across_entry(bit we, int addr, bit [31:0] data, int entry, output bit seen,
                             output bit err, output bit [31:0] rdata, output longint edge_e,
                             output longint entry_edge);
      realtime ack_time;
      longint  target;
      entry_seen = -1;
      entry_released = 0;
      next_request_edge(edge_e);
      target = edge_e + entry;
      fork
        reset_on_entry(target);
      join_none
      raw_access(we, addr, data, 80, seen, err, rdata, ack_time);
      while (!entry_released)
        @(posedge clk_core);
      wait_core_reset_end();
      entry_edge = entry_seen;
      if (req_edge != edge_e || entry_edge != target)
        fail($sformatf("reset_answer: request meant for E = core edge %0d and reset entry on %0d, the monitors saw E = %0d and entry on %0d",
                       edge_e, target, req_edge, entry_edge));
    endtask

    task test_reset_answer();
      bit        seen;
      bit        err;
      bit [31:0] rdata;
      bit [31:0] zone_old;
      bit [31:0] zone_new;
      realtime   ack_time;
      longint    edge_e;
      longint    entry_edge;
      string     what;
      string     wrong;
      int        answered;
      int        refused;
      watchdog_cycles = 150000;
      zone_old = 32'h0123456;
      zone_new = 32'h0FEDCBA;
      configure(16, 32, 16);
      reg_write_ok(ADDR_ZONE + 5, zone_old);

      // a core reset clears RUN, the configuration and the steering, so each case sets
      // them up again
      note("reset_answer: read of AZ_OFF[0] with the core entering reset on E to E+40");
      answered = 0;
      refused = 0;
      wrong = "";
      for (int k = 0; k <= 40; k++) begin
        configure(16, 32, 16);
        reg_write_ok(ADDR_AZ_OFF, 32'h5A5A5);
        access_across_entry(0, ADDR_AZ_OFF, '0, k, seen, err, rdata, edge_e, entry_edge);
        what = $sformatf("reset_answer: read of AZ_OFF[0], core reset entered on E+%0d (core edge %0d, E = %0d)",
                         k, entry_edge, edge_e);
        if (!seen) begin
          fail($sformatf("%s: no ctrl_ack", what));
          wrong = {wrong, $sformatf(" E+%0d", k)};
        end else if (err ? rdata !== '0 : rdata !== 32'h0005_A5A5) begin
          fail($sformatf("%s: answered with ctrl_err %0d and ctrl_rdata %h, expected ctrl_err 0 with 0005a5a5 or ctrl_err 1 with 00000000",
                         what, err, rdata));
          wrong = {wrong, $sformatf(" E+%0d", k)};
        end else if (err) begin
          refused++;
        end else begin
          answered++;
        end
      end
      note($sformatf("reset_answer: AZ_OFF[0] read %0d times with its value and refused %0d times; wrong answers at%s",
                     answered, refused, wrong == "" ? " none" : wrong));

      note("reset_answer: write of ZONE[5] with RUN 1 and the core entering reset on E to E+40");
      wrong = "";
      for (int k = 0; k <= 40; k++) begin
        configure(16, 32, 16);
        set_run(1);
        access_across_entry(1, ADDR_ZONE + 5, zone_new, k, seen, err, rdata, edge_e, entry_edge);
        what = $sformatf("reset_answer: write of ZONE[5] with RUN 1, core reset entered on E+%0d (core edge %0d, E = %0d)",
                         k, entry_edge, edge_e);
        if (!seen) begin
          fail($sformatf("%s: no ctrl_ack", what));
          wrong = {wrong, $sformatf(" E+%0d", k)};
        end else if (!err || rdata !== '0) begin
          fail($sformatf("%s: answered with ctrl_err %0d and ctrl_rdata %h, expected ctrl_err 1 with 00000000",
                         what, err, rdata));
          wrong = {wrong, $sformatf(" E+%0d", k)};
        end
        raw_access(0, ADDR_ZONE + 5, '0, 60, seen, err, rdata, ack_time);
        if (!seen || err) begin
          fail($sformatf("%s: read-back of ZONE[5] with RUN 0 was not answered", what));
        end else if (rdata !== zone_old) begin
          fail($sformatf("%s: ZONE[5] reads %h after the reset, expected %h unchanged", what, rdata, zone_old));
          reg_write_ok(ADDR_ZONE + 5, zone_old);
        end
      end
      note($sformatf("reset_answer: ZONE[5] write wrongly answered at%s", wrong == "" ? " none" : wrong));
    endtask

    // 23: in_start offered near a steering write

    // the model's line beats of an ended transmit formed with the set given
    function bf_transmit recomputed(bf_transmit tx, bf_steering set);
      bf_transmit copy;
      copy = new(tx.serial, tx.burst_len, tx.depth, tx.zone_len, set);
      copy.sample = tx.sample;
      copy.received = tx.received;
      copy.beats = tx.beats;
      model.compute(copy, tx.last);
      return copy;
    endfunction

    string steer_start_wrong = "";

    // The in_start beat of a 16/64 transmit is first offered on edge E + offset of a write
    // of addr. The transmit must use the old value if the beat was accepted before ctrl_ack
    // rose and the new one if after, in every zone.
    task steer_start_case(int addr, string name, bit [31:0] new_value, int offset);
      bit [31:0]  old_value;
      longint     edge_e;
      longint     ack_at;
      longint     offered;
      longint     accepted;
      int         serial;
      int         nb;
      int         zones;
      int         z;
      bit         expect_new;
      bit         all_old;
      bit         all_new;
      string      where;
      string      seen;
      bf_transmit tx;
      bf_transmit with_old;
      bf_transmit with_new;
      int         sets_differ[];
      int         off_old[];
      int         off_new[];
      int         beats[];
      bit         kept;

      old_value = steering_field(model.shadow, addr);
      serial = model.serial;
      where = $sformatf("steer_start, write of %s, in_start offered on %s", name, edge_name(offset));
      transmit_case[serial] = where;
      start_release = 64'sh3FFF_FFFF_FFFF_FFFF;
      queue_transmit(16, 64, STYLE_FULL);
      next_request_edge(edge_e);
      start_release = edge_e + offset;
      reg_write(addr, new_value);
      ack_at = steer_windows.size() != 0 && steer_windows[$].acked ? steer_windows[$].ack : -1;
      wait_transmit_started(serial, 4000);
      start_release = 0;
      offered = start_offered_cycle + 1;
      accepted = start_accepted_cycle;
      expect_new = ack_at >= 0 && ack_at < accepted;
      note($sformatf("%s: transmit %0d accepted on %s, ctrl_ack rose after %s, so the %s value %h applies",
                     where, serial, edge_name(accepted - edge_e), edge_name(ack_at - edge_e),
                     expect_new ? "new" : "old", expect_new ? new_value : old_value));
      if (req_edge != edge_e || offered != edge_e + offset)
        fail($sformatf("%s: meant for E = core edge %0d, the monitors saw E = %0d and the beat offered on %0d",
                       where, edge_e, req_edge, offered));
      wait_source_empty(20000);
      wait_outputs(20000);

      tx = ended[serial];
      if (steering_field(tx.steer, addr) != (expect_new ? new_value : old_value))
        fail($sformatf("%s: the model's set of transmit %0d does not follow the order of ctrl_ack and acceptance",
                       where, serial));
      if (!kept_lines.exists(serial)) begin
        fail($sformatf("%s: line beats of transmit %0d were not kept", where, serial));
        return;
      end
      with_old = recomputed(tx, with_register(tx.steer, addr, old_value));
      with_new = recomputed(tx, with_register(tx.steer, addr, new_value));
      nb = model.beats_per_time;
      zones = model.zone_of(tx, tx.last) + 1;
      sets_differ = new[zones];
      off_old = new[zones];
      off_new = new[zones];
      beats = new[zones];
      for (int i = 0; i < zones; i++) begin
        sets_differ[i] = 0;
        off_old[i] = 0;
        off_new[i] = 0;
        beats[i] = 0;
      end
      for (int i = 0; i < tx.expected_beats(); i++) begin
        z = model.zone_of(tx, i / nb);
        kept = i < kept_lines[serial].size();
        beats[z]++;
        if (with_old.expect_data[i] != with_new.expect_data[i])
          sets_differ[z]++;
        if (!kept || kept_lines[serial][i] != with_old.expect_data[i])
          off_old[z]++;
        if (!kept || kept_lines[serial][i] != with_new.expect_data[i])
          off_new[z]++;
      end

      all_old = 1;
      all_new = 1;
      seen = "";
      for (int i = 0; i < zones; i++) begin
        if (sets_differ[i] == 0)
          fail($sformatf("%s: the old and new values give the same lines in zone %0d", where, i));
        if (off_old[i] != 0)
          all_old = 0;
        if (off_new[i] != 0)
          all_new = 0;
        if (off_old[i] == 0)
          seen = {seen, $sformatf(" zone %0d old,", i)};
        else if (off_new[i] == 0)
          seen = {seen, $sformatf(" zone %0d new,", i)};
        else
          seen = {seen, $sformatf(" zone %0d neither (%0d of %0d beats off the old value, %0d off the new),",
                                  i, off_old[i], beats[i], off_new[i])};
      end
      if (all_old || all_new)
        seen = {" the ", all_old ? "old" : "new", " value in every zone,"};
      note($sformatf("%s: lines of transmit %0d match%s", where, serial, seen.substr(0, seen.len() - 2)));
      if (expect_new ? !all_new : !all_old) begin
        fail($sformatf("%s: accepted on %s, ctrl_ack rose after %s, so transmit %0d must use the %s value %h in every zone; its lines match%s",
                       where, edge_name(accepted - edge_e), edge_name(ack_at - edge_e), serial,
                       expect_new ? "new" : "old", expect_new ? new_value : old_value,
                       seen.substr(0, seen.len() - 2)));
        steer_start_wrong = {steer_start_wrong, $sformatf(" %s on %s,", name, edge_name(offset))};
      end
    endtask

    task test_steer_start();
      int        addr[2];
      string     name[2];
      bit [31:0] value[2][2];
      bit [31:0] next;
      watchdog_cycles = 250000;
      keep_lines = 1;
      addr = '{ADDR_AZ_OFF + 1, ADDR_EL_OFF};
      name = '{"AZ_OFF[1]", "EL_OFF[0]"};
      // beam 1 moves by 0.6 sample and lane 0 by 1.5 samples, in every zone
      value[0] = '{32'd1900, 32'd1300};
      value[1] = '{32'd2048, 32'd3584};
      configure(16, 64, 16);
      load_flat_zones(0, 4, 16);
      write_steering_set(steering_set(1000, 1900, 30, -25, -1, 1, 2048, 64));
      set_run(1);
      source_mode = 0;
      sink_mode = 0;
      core_cycles(100);
      for (int w = 0; w < 2; w++)
        for (int offset = -5; offset <= 8; offset++) begin
          next = steering_field(model.shadow, addr[w]) == value[w][0] ? value[w][1] : value[w][0];
          steer_start_case(addr[w], name[w], next, offset);
        end
      note($sformatf("steer_start: lines against the order of acceptance and ctrl_ack at%s",
                     steer_start_wrong == "" ? " none" : steer_start_wrong.substr(0, steer_start_wrong.len() - 2)));
      keep_lines = 0;
      end_of_test();
    endtask

  endclass

  bench sequencer = null;

  // +test takes one name or several joined by commas, which then run in turn
  function automatic void split_tests(string text, ref string names[$]);
    int from;
    from = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text.getc(i) == ",") begin
        if (i > from)
          names.push_back(text.substr(from, i - 1));
        from = i + 1;
      end
  endfunction

  initial begin : main
    string names[$];
    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng_test = new(seed);
    rng_source = new(seed + 1000);
    rng_sink = new(seed + 2000);
    rng_data = new(seed + 3000);
    rng_reader = new(seed + 4000);
    void'($value$plusargs("tx_count_lag=%d", tx_count_lag));
    sequencer = new();
    sequencer.start_up();
    split_tests(test_name, names);
    if (names.size() == 0)
      fail("no test named");
    foreach (names[i]) begin
      if (i > 0)
        sequencer.between_tests(names[i]);
      test_name = names[i];
      test_start_cycle = core_cycle;
      serial_base = model.serial;
      case (names[i])
        "workload":      sequencer.test_workload();
        "stalls":        sequencer.test_stalls();
        "core_reset":    sequencer.test_core_reset();
        "ctrl_reset":    sequencer.test_ctrl_reset();
        "table_access":  sequencer.test_table_access();
        "zones":         sequencer.test_zones();
        "straddle":      sequencer.test_straddle();
        "steering":      sequencer.test_steering();
        "early_end":     sequencer.test_early_end();
        "pair_latency":  sequencer.test_pair_latency();
        "table_reset":   sequencer.test_table_reset();
        "carry":         sequencer.test_carry();
        "overlap":       sequencer.test_overlap();
        "coarse_steps":  sequencer.test_coarse_steps();
        "partial_block": sequencer.test_partial_block();
        "orphan_beats":  sequencer.test_orphan_beats();
        "holdoff":       sequencer.test_holdoff();
        "ctrl_phase":    sequencer.test_ctrl_phase();
        "tx_count":       sequencer.test_tx_count();
        "tx_count_lag":   sequencer.test_tx_count_lag();
        "tx_count_reset": sequencer.test_tx_count_reset();
        "reset_answer":   sequencer.test_reset_answer();
        "steer_start":    sequencer.test_steer_start();
        default:         fail($sformatf("unknown test %s", names[i]));
      endcase
    end
    note($sformatf("%0d beats accepted, %0d line beats taken, %0d transmits checked, %0d core cycles",
                   beats_accepted, line_beats_taken, transmits_checked, core_cycle));
    if (beats_unchecked != 0)
      note($sformatf("%0d line beats sent before a core reset could not be checked", beats_unchecked));
    note($sformatf("hold-off monitor: %0d beats judged (%0d in a transmit, %0d in_start after a complete transmit or on an idle core, %0d in_start during a steering write, %0d in_start ending a transmit early, %0d orphans), %0d not judged",
                   hold_count[HOLD_TRANSMIT] + hold_count[HOLD_START] + hold_count[HOLD_STEER] + hold_count[HOLD_EARLY] + hold_count[HOLD_ORPHAN],
                   hold_count[HOLD_TRANSMIT], hold_count[HOLD_START], hold_count[HOLD_STEER], hold_count[HOLD_EARLY],
                   hold_count[HOLD_ORPHAN], hold_unjudged));
    for (int i = 0; i < HOLD_CLASSES; i++)
      if (hold_failed[i] != 0 || hold_nonzero[i] != 0)
        note($sformatf("hold-off monitor, %s: %0d beats waited, %0d beyond the table, longest %0d cycles",
                       hold_name[i], hold_nonzero[i], hold_failed[i], hold_max[i]));
    $display("FIGURE holdoff_transmit_max %0d", hold_max[HOLD_TRANSMIT]);
    $display("FIGURE holdoff_start_max %0d", hold_max[HOLD_START]);
    $display("FIGURE holdoff_steer_max %0d", hold_max[HOLD_STEER]);
    $display("FIGURE holdoff_early_max %0d", hold_max[HOLD_EARLY]);
    if (tx_count_reads != 0)
      note($sformatf("TX_COUNT: %0d reads judged, %0d with clk_ctrl and clk_core rising together",
                     tx_count_reads, tx_count_coincident));
    $display("FIGURE cycles %0d", core_cycle);
    test_done = 1;
    $finish;
  end

endmodule
