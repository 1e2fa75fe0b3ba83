`timescale 1ns / 1ps

module reset_setup_tb;

  import bf_model_pkg::*;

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
  logic         out_ready = 1'b1;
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

  // the core enters and leaves reset on this rising edge after rst_core_n changes
  localparam int CORE_RESET_EDGES = 4;

  // set-up time after a core reset, steering write or table write
  localparam int SETUP_CYCLES = 64;

  // transmit used by every case
  localparam int BURST = 16;
  localparam int DEPTH = 64;
  localparam int ZONE_LEN = 32;
  localparam int ZONES_USED = 2;

  real      period_ns = 0.941;
  int       seed = 1;
  int       lines = 4;
  int       lanes = 2;
  int       beats_per_time = 1;
  bf_model  model = null;
  longint   watchdog_cycles = 120000;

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

  // control edges offset from the core edges
  initial begin : control_clock
    #2.7;
    forever begin
      #5.0 clk_ctrl = 1'b1;
      #5.0 clk_ctrl = 1'b0;
    end
  end

  // failures
  int failures = 0;
  bit finished = 0;

  function automatic void fail(string message);
    failures++;
    $display("%t ERROR %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("%t %s", $realtime, message);
  endfunction

  final begin
    if (!finished)
      fail("run ended before the last case finished");
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d check(s) failed", failures);
      $display("BENCH FAIL");
    end
  end

  // $finish takes effect at the end of the time step, so the caller is held until then
  task automatic abort_run(string message);
    fail(message);
    $finish;
    wait (0);
  endtask

  // input drivers
  bit        next_req = 0;
  bit        next_we = 0;
  bit [11:0] next_addr = '0;
  bit [31:0] next_wdata = '0;
  bit        next_rst_ctrl_n = 0;
  bit        next_rst_core_n = 0;

  always @(negedge clk_ctrl) begin
    ctrl_req = next_req;
    ctrl_we = next_we;
    ctrl_addr = next_addr;
    ctrl_wdata = next_wdata;
    rst_ctrl_n = next_rst_ctrl_n;
  end

  always @(negedge clk_core)
    rst_core_n = next_rst_core_n;

  // core side state
  longint core_cycle = 0;
  int     core_low_edges = 0;
  int     core_high_edges = 0;
  longint core_exit_edge = -1;
  bit     core_reset_acted = 0;
  bit     accepted_last_edge = 0;
  bit     feed_model = 0;
  longint beats_accepted = 0;

  // beat source
  typedef struct packed {
    bit         start;
    bit [191:0] data;
  } beat_t;

  beat_t  source_q[$];
  bit     source_taken = 0;
  // a beat with in_start is not presented before this core edge
  longint start_release = 0;
  longint start_offered_edge = -1;
  longint start_accepted_edge = -1;

  bit     source_flush = 0;

  always @(negedge clk_core) begin
    if (source_flush) begin
      source_flush = 0;
      source_q.delete();
      in_valid = 1'b0;
    end
    if (source_taken) begin
      source_taken = 0;
      if (source_q.size() != 0)
        void'(source_q.pop_front());
      in_valid = 1'b0;
    end
    if (in_valid !== 1'b1 && source_q.size() != 0
        && !(source_q[0].start && core_cycle + 1 < start_release)) begin
      in_data = source_q[0].data;
      in_start = source_q[0].start;
      in_valid = 1'b1;
      if (source_q[0].start)
        start_offered_edge = core_cycle + 1;
    end
    if (in_valid !== 1'b1)
      in_start = 1'b0;
  end

  // core monitor

  bit [63:0] line_data[$];
  bit        line_last[$];
  longint    line_edge[$];

  always @(posedge clk_core) begin : core_monitor
    bit accepted;
    bit taken;
    core_cycle++;
    if (rst_core_n !== 1'b1) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_low_edges = 0;
      core_high_edges++;
    end
    accepted = in_valid === 1'b1 && in_ready === 1'b1;
    taken = out_valid === 1'b1 && out_ready === 1'b1;

    if (core_reset_acted && core_low_edges == 0 && core_high_edges > CORE_RESET_EDGES) begin
      if (accepted_last_edge && in_ready === 1'b1)
        fail("in_ready is high in the cycle after an accepted beat");
      if (accepted) begin
        source_taken = 1;
        beats_accepted++;
        if (in_start === 1'b1)
          start_accepted_edge = core_cycle;
        if (feed_model) begin
          model.accept_beat(in_data, in_start);
          while (model.problems.size() != 0)
            fail(model.problems.pop_front());
        end
      end
      if (taken) begin
        line_data.push_back(out_data);
        line_last.push_back(out_last);
        line_edge.push_back(core_cycle);
      end
    end

    if (core_low_edges == CORE_RESET_EDGES) begin
      core_reset_acted = 1;
      if (model != null)
        model.core_reset();
    end
    if (core_high_edges == CORE_RESET_EDGES)
      core_exit_edge = core_cycle;
    accepted_last_edge = accepted && core_high_edges > CORE_RESET_EDGES;

    if (core_cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: still running after %0d core cycles", core_cycle));
      $finish;
    end
  end

  // core edge on which ctrl_ack last rose
  longint ack_edge = -1;

  always @(posedge ctrl_ack) begin
    #0;
    ack_edge = core_cycle;
  end

  // register port

  task automatic settle_ctrl();
    @(negedge clk_ctrl);
    #0.001;
  endtask

  task automatic reg_access(bit we, int addr, bit [31:0] wdata, output bit err, output bit [31:0] rdata);
    int edges;
    next_we = we;
    next_addr = 12'(addr);
    next_wdata = wdata;
    next_req = 1'b1;
    settle_ctrl();
    edges = 0;
    while (ctrl_ack !== 1'b1 && edges < 200) begin
      @(posedge clk_ctrl);
      edges++;
    end
    if (ctrl_ack !== 1'b1)
      abort_run($sformatf("access of 0x%03h: no ctrl_ack within 200 control cycles", addr));
    err = ctrl_err === 1'b1;
    rdata = ctrl_rdata;
    next_req = 1'b0;
    next_we = 1'b0;
    settle_ctrl();
    edges = 0;
    while (ctrl_ack !== 1'b0 && edges < 20) begin
      @(posedge clk_ctrl);
      edges++;
    end
    if (ctrl_ack !== 1'b0)
      abort_run("ctrl_ack stayed high for 20 control cycles after ctrl_req fell");
  endtask

  task automatic reg_write(int addr, bit [31:0] data);
    bit err;
    bit [31:0] rdata;
    reg_access(1, addr, data, err, rdata);
    if (err)
      abort_run($sformatf("write of %h to 0x%03h refused with ctrl_err", data, addr));
    if (model != null)
      model.write_register(addr, data);
  endtask

  task automatic reg_read(int addr, output bit [31:0] rdata);
    bit err;
    reg_access(0, addr, '0, err, rdata);
    if (err)
      abort_run($sformatf("read of 0x%03h refused with ctrl_err", addr));
  endtask

  // core cycles
  task automatic core_cycles(int count);
    repeat (count)
      @(posedge clk_core);
  endtask

  task automatic wait_core_exit();
    while (core_high_edges < CORE_RESET_EDGES)
      @(posedge clk_core);
  endtask

  task automatic core_reset_pulse(int cycles);
    next_rst_core_n = 1'b0;
    @(negedge clk_core);
    core_cycles(cycles);
    next_rst_core_n = 1'b1;
    @(negedge clk_core);
    wait_core_exit();
  endtask

  task automatic power_on();
    bit [31:0] id;
    repeat (6)
      @(posedge clk_ctrl);
    next_rst_ctrl_n = 1'b1;
    settle_ctrl();
    next_rst_core_n = 1'b1;
    @(negedge clk_core);
    wait_core_exit();
    repeat (4)
      @(posedge clk_ctrl);
    reg_read(ADDR_ID, id);
    if (id[31:16] != 16'h5942 || !(id[7:0] inside {4, 6, 8, 10, 12}))
      abort_run($sformatf("ID reads %h, expected 0x5942RRNN with NN = 4, 6, 8, 10 or 12", id));
    lines = int'(id[7:0]);
    lanes = lines / 2;
    beats_per_time = (lines + 3) / 4;
    model = new(lines);
    note($sformatf("LINES %0d, core clock %0.3f ns, seed %0d", lines, period_ns, seed));
  endtask

  // configuration and run

  task automatic configure_and_run();
    reg_write(ADDR_BURST_LEN, BURST);
    reg_write(ADDR_DEPTH, DEPTH);
    reg_write(ADDR_ZONE_LEN, ZONE_LEN);
    reg_write(ADDR_CTRL, 32'd1);
  endtask

  task automatic stop_and_drain();
    bit [31:0] status;
    reg_write(ADDR_CTRL, 32'd0);
    for (int i = 0; i < 20; i++) begin
      reg_read(ADDR_STATUS, status);
      if (!status[1])
        break;
    end
    if (status[1])
      abort_run("STATUS still shows the core busy after every transmit has left");
  endtask

  // tables

  function automatic bit [20:0] profile_entry(int start, int slope);
    return {9'(slope), 12'(start)};
  endfunction

  // Zone 1 starts where zone 0 ends, so the delays rise by at most one sample per
  // sample time across the boundary.
  function automatic bit [20:0] table_slot(int z, int j);
    if (j < 16)
      return profile_entry(16 + 3 * j + 16 * z, 64);
    if (j < 32)
      return profile_entry(40 + 4 * (j - 16) + 8 * z, 32);
    if (j == 32)
      return profile_entry(z == 0 ? 3 : -2, 0);
    return '0;
  endfunction

  function automatic bit [27:0] zone_windows(int z);
    return {7'(12 + 2 * z), 7'(8), 7'(14 + 2 * z), 7'(8)};
  endfunction

  task automatic load_tables();
    bit [63:0] word;
    for (int z = 0; z < ZONES_USED; z++) begin
      for (int offset = 0; offset < 4; offset++)
        for (int s = 0; s < 3; s++) begin
          if (offset == 3 && s == 2)
            continue;
          word = '0;
          for (int i = 0; i < 3; i++)
            word[21 * i +: 21] = table_slot(z, 9 * offset + 3 * s + i);
          reg_write(ADDR_PROFILE + 512 * s + 2 * (4 * z + offset), word[31:0]);
          reg_write(ADDR_PROFILE + 512 * s + 2 * (4 * z + offset) + 1, word[63:32]);
        end
      reg_write(ADDR_ZONE + z, {4'b0, zone_windows(z)});
    end
  endtask

  // steering

  function automatic bit [31:0] steering_value(int addr);
    int e;
    case (addr)
      ADDR_AZ_OFF:          return 32'(1200);
      ADDR_AZ_OFF + 1:      return 32'(2700);
      ADDR_AZ_STEP:         return 32'(16'(45));
      ADDR_AZ_STEP + 1:     return 32'(16'(-38));
      ADDR_ROW_WIN_OFF:     return 32'(8'(2));
      ADDR_COL_WIN_OFF:     return 32'(8'(-1));
      default: begin
        if (addr >= ADDR_EL_STEP) begin
          e = addr - ADDR_EL_STEP;
          return 32'(16'(96 * (e - lanes / 2) + 40));
        end
        e = addr - ADDR_EL_OFF;
        return 32'(20'(3072 + 1536 * e));
      end
    endcase
  endfunction

  function automatic void steering_addresses(ref int addresses[$]);
    addresses.delete();
    for (int addr = ADDR_AZ_OFF; addr <= ADDR_COL_WIN_OFF; addr++)
      addresses.push_back(addr);
    for (int e = 0; e < lanes; e++) begin
      addresses.push_back(ADDR_EL_OFF + e);
      addresses.push_back(ADDR_EL_STEP + e);
    end
  endfunction

  task automatic write_steering(bit reset_values);
    int addresses[$];
    steering_addresses(addresses);
    foreach (addresses[i])
      reg_write(addresses[i], reset_values ? 32'd0 : steering_value(addresses[i]));
  endtask

  task automatic check_steering_reset(string where);
    int addresses[$];
    bit [31:0] value;
    steering_addresses(addresses);
    foreach (addresses[i]) begin
      reg_read(addresses[i], value);
      if (value !== '0)
        fail($sformatf("%s: steering register 0x%03h reads %h, expected its reset value 0", where, addresses[i], value));
    end
  endtask

  // stimulus

  function automatic bit [11:0] sample(int row, int t, int channel);
    bit [63:0] z;
    z = {16'(seed), 8'(row), 8'(channel), 32'(t)} + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    z = z ^ (z >> 31);
    return z[11:0];
  endfunction

  task automatic queue_transmit();
    beat_t beat;
    int position;
    int row;
    int t;
    for (int n = 0; n < 16 * DEPTH; n++) begin
      position = n % (16 * BURST);
      row = position / BURST;
      t = (n / (16 * BURST)) * BURST + position % BURST;
      beat.start = n == 0;
      for (int c = 0; c < 16; c++)
        beat.data[12 * c +: 12] = sample(row, t, c);
      source_q.push_back(beat);
    end
  endtask

  // Offers a transmit whose in_start beat comes on the given core edge and checks that
  // it is accepted on that edge, because in_ready is decided a cycle ahead on an idle bus.
  task automatic send_transmit(longint start_edge, string where, output bit sent);
    longint deadline;
    sent = 0;
    line_data.delete();
    line_last.delete();
    line_edge.delete();
    start_release = start_edge;
    start_offered_edge = -1;
    start_accepted_edge = -1;
    queue_transmit();
    deadline = start_edge + 2000;
    while (start_accepted_edge < 0 && core_cycle < deadline)
      @(posedge clk_core);
    if (start_offered_edge < start_edge)
      fail($sformatf("%s: in_start beat presented on core edge %0d, before edge %0d", where, start_offered_edge, start_edge));
    if (start_accepted_edge < 0) begin
      fail($sformatf("%s: in_start beat offered on core edge %0d, %0d cycles after the core left reset and %0d after the last ctrl_ack, was not accepted within 2000 cycles",
                     where, start_offered_edge, start_offered_edge - core_exit_edge, start_offered_edge - ack_edge));
      // withdraw the transmit so that the next case starts on an idle bus
      source_flush = 1;
      while (source_flush)
        @(posedge clk_core);
      core_cycles(4);
      return;
    end
    if (start_accepted_edge != start_offered_edge)
      fail($sformatf("%s: in_start beat offered on core edge %0d, %0d cycles after the core left reset and %0d after the last ctrl_ack, waited until edge %0d",
                     where, start_offered_edge, start_offered_edge - core_exit_edge, start_offered_edge - ack_edge,
                     start_accepted_edge));
    else
      note($sformatf("%s: in_start beat accepted on core edge %0d, where it was offered, %0d cycles after the core left reset and %0d after the last ctrl_ack",
                     where, start_accepted_edge, start_accepted_edge - core_exit_edge, start_accepted_edge - ack_edge));
    deadline = core_cycle + 40 * 16 * DEPTH;
    while ((source_q.size() != 0 || in_valid === 1'b1) && core_cycle < deadline)
      @(posedge clk_core);
    if (source_q.size() != 0)
      abort_run($sformatf("%s: %0d beats still queued after %0d cycles", where, source_q.size(), 40 * 16 * DEPTH));
    sent = 1;
  endtask

  // waits for out_last and a quiet line bus after it
  task automatic collect_lines(string where);
    longint deadline;
    deadline = core_cycle + 20000;
    while (!(line_last.size() != 0 && line_last[$]) && core_cycle < deadline)
      @(posedge clk_core);
    if (line_last.size() == 0 || !line_last[$])
      abort_run($sformatf("%s: no out_last within 20000 cycles, %0d line beats taken", where, line_data.size()));
    core_cycles(200);
  endtask

  function automatic void check_framing(string where);
    int expected;
    expected = DEPTH * beats_per_time;
    if (line_data.size() != expected)
      fail($sformatf("%s: %0d line beats, expected %0d for DEPTH %0d and %0d lines",
                     where, line_data.size(), expected, DEPTH, lines));
    foreach (line_last[i])
      if (line_last[i] != (i == expected - 1)) begin
        fail($sformatf("%s: out_last is %0d on line beat %0d of %0d (core edge %0d)",
                       where, line_last[i], i, expected, line_edge[i]));
        break;
      end
  endfunction

  function automatic string line_text(bit [63:0] word, int k);
    string text;
    text = "";
    for (int j = 0; j < 4; j++)
      if (4 * k + j < lines)
        text = {text, $sformatf(" L%0d=%0d", 4 * k + j, $signed(word[16 * j +: 16]))};
    return text;
  endfunction

  typedef bit [63:0] line_set_t[$];

  // compares the line beats against the model's transmit that has just closed
  function automatic void check_lines(string where, output line_set_t kept);
    bf_transmit tx;
    int shown;
    kept = line_data;
    check_framing(where);
    tx = model.closed_tx;
    if (tx == null || !tx.closed) begin
      fail($sformatf("%s: the model holds no closed transmit", where));
      return;
    end
    shown = 0;
    for (int i = 0; i < line_data.size() && i < tx.expected_beats(); i++)
      if (line_data[i] !== tx.expect_data[i]) begin
        shown++;
        if (shown <= 4)
          fail($sformatf("%s: output time %0d beat %0d: expected%s, got%s",
                         where, i / beats_per_time, i % beats_per_time,
                         line_text(tx.expect_data[i], i % beats_per_time), line_text(line_data[i], i % beats_per_time)));
      end
    if (shown > 4)
      fail($sformatf("%s: %0d line beats differ from the model in all", where, shown));
  endfunction

  function automatic int count_differences(line_set_t first, line_set_t second);
    int count;
    count = first.size() > second.size() ? first.size() - second.size() : second.size() - first.size();
    for (int i = 0; i < first.size() && i < second.size(); i++)
      if (first[i] !== second[i])
        count++;
    return count;
  endfunction

  // cases

  task automatic case_power_on();
    bit sent;
    note("power_on: configuration and RUN only after both resets");
    configure_and_run();
    send_transmit((core_exit_edge > ack_edge ? core_exit_edge : ack_edge) + SETUP_CYCLES, "power_on", sent);
    if (!sent)
      return;
    collect_lines("power_on");
    check_framing("power_on");
  endtask

  task automatic case_core_reset();
    line_set_t steered;
    line_set_t after_reset;
    line_set_t rewritten;
    bit steered_sent;
    bit reset_sent;
    bit rewritten_sent;
    int differ;
    note("core_reset: tables, steering and a transmit before the reset");
    stop_and_drain();
    load_tables();
    write_steering(0);
    reg_write(ADDR_CTRL, 32'd1);
    feed_model = 1;
    send_transmit(ack_edge + SETUP_CYCLES, "core_reset, steered transmit", steered_sent);
    if (steered_sent) begin
      collect_lines("core_reset, steered transmit");
      check_lines("core_reset, steered transmit", steered);
    end

    note("core_reset: core reset, then configuration and RUN only");
    core_reset_pulse(8);
    check_steering_reset("core_reset");
    configure_and_run();
    send_transmit((core_exit_edge > ack_edge ? core_exit_edge : ack_edge) + SETUP_CYCLES,
                  "core_reset, transmit after the reset", reset_sent);
    if (reset_sent) begin
      collect_lines("core_reset, transmit after the reset");
      check_lines("core_reset, transmit after the reset", after_reset);
    end
    if (reset_sent && steered_sent) begin
      differ = count_differences(steered, after_reset);
      note($sformatf("core_reset: %0d of %0d line beats differ from those of the same beats under the steering set of before the reset",
                     differ, after_reset.size()));
      if (differ < after_reset.size() / 2)
        fail($sformatf("core_reset: only %0d of %0d line beats depend on the steering set, too few to tell the sets apart",
                       differ, after_reset.size()));
    end

    note("core_reset: steering written to its reset values, same beats again");
    write_steering(1);
    send_transmit(ack_edge + SETUP_CYCLES, "core_reset, steering rewritten", rewritten_sent);
    if (rewritten_sent) begin
      collect_lines("core_reset, steering rewritten");
      check_lines("core_reset, steering rewritten", rewritten);
    end
    if (rewritten_sent && reset_sent) begin
      differ = count_differences(after_reset, rewritten);
      if (differ != 0)
        fail($sformatf("core_reset: %0d line beats after the core reset differ from those with the steering written to its reset values",
                       differ));
    end
    feed_model = 0;
  endtask

  // RUN is written as soon as the core leaves reset, with an in_start beat already on
  // offer, so only the set-up bound decides when it is accepted.
  task automatic case_setup_bound();
    beat_t beat;
    longint deadline;
    note("setup_bound: in_start on offer across a core reset, RUN written at once");
    next_rst_core_n = 1'b0;
    @(negedge clk_core);
    core_cycles(8);
    start_release = 0;
    start_accepted_edge = -1;
    beat.start = 1;
    beat.data = '0;
    source_q.push_back(beat);
    next_rst_core_n = 1'b1;
    @(negedge clk_core);
    wait_core_exit();
    reg_write(ADDR_CTRL, 32'd1);
    deadline = core_exit_edge + 2000;
    while (start_accepted_edge < 0 && core_cycle < deadline)
      @(posedge clk_core);
    // one cycle is allowed because in_ready is decided a cycle ahead
    if (start_accepted_edge < 0)
      fail($sformatf("setup_bound: in_start beat on offer since before the core left reset on edge %0d was not accepted within 2000 cycles",
                     core_exit_edge));
    else if (start_accepted_edge > core_exit_edge + SETUP_CYCLES + 1)
      fail($sformatf("setup_bound: in_start beat accepted on core edge %0d, %0d cycles after the core left reset on edge %0d",
                     start_accepted_edge, start_accepted_edge - core_exit_edge, core_exit_edge));
    else
      note($sformatf("setup_bound: in_start beat accepted %0d cycles after the core left reset",
                     start_accepted_edge - core_exit_edge));
  endtask

  initial begin : main
    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("seed=%d", seed));
    power_on();
    case_power_on();
    case_core_reset();
    case_setup_bound();
    note($sformatf("%0d beats accepted, %0d core cycles", beats_accepted, core_cycle));
    finished = 1;
    $finish;
  end

endmodule
