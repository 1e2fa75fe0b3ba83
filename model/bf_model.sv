`timescale 1ns / 1ps

package bf_model_pkg;

  // register map
  localparam int ADDR_ID          = 'h000;
  localparam int ADDR_STATUS      = 'h001;
  localparam int ADDR_CTRL        = 'h010;
  localparam int ADDR_BURST_LEN   = 'h011;
  localparam int ADDR_DEPTH       = 'h012;
  localparam int ADDR_ZONE_LEN    = 'h013;
  localparam int ADDR_FLAGS       = 'h014;
  localparam int ADDR_TX_COUNT    = 'h015;
  localparam int ADDR_AZ_OFF      = 'h020;
  localparam int ADDR_AZ_STEP     = 'h022;
  localparam int ADDR_ROW_WIN_OFF = 'h024;
  localparam int ADDR_COL_WIN_OFF = 'h025;
  localparam int ADDR_EL_OFF      = 'h030;
  localparam int ADDR_EL_STEP     = 'h040;
  localparam int ADDR_ZONE        = 'h400;
  localparam int ADDR_PROFILE     = 'h800;

  typedef enum int {
    KIND_ID,
    KIND_STATUS,
    KIND_CTRL,
    KIND_CONFIG,
    KIND_FLAGS,
    KIND_TX_COUNT,
    KIND_STEERING,
    KIND_ZONE,
    KIND_PROFILE,
    KIND_UNMAPPED
  } reg_kind_t;

  localparam int REVISION = 1;

  localparam int FLAG_EARLY_END = 0;
  localparam int FLAG_ORPHAN    = 1;
  localparam int FLAG_EMPTY     = 2;

  localparam int MAX_LANES = 6;
  localparam int ROWS      = 16;
  localparam int CHANNELS  = 16;
  localparam int ZONES     = 64;

  // arithmetic
  function automatic int wrap(longint value, int bits);
    longint span;
    longint low;
    span = longint'(1) << bits;
    low = value & (span - 1);
    if (low >= (span >>> 1))
      low = low - span;
    return int'(low);
  endfunction

  function automatic longint round_shift(longint value, int bits);
    return (value + (longint'(1) <<< (bits - 1))) >>> bits;
  endfunction

  function automatic int sat16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return int'(value);
  endfunction

  class bf_steering;
    bit [19:0] az_off[2];
    bit [15:0] az_step[2];
    bit [7:0]  row_win_off;
    bit [7:0]  col_win_off;
    bit [19:0] el_off[MAX_LANES];
    bit [15:0] el_step[MAX_LANES];

    function new();
      clear();
    endfunction

    function void clear();
      for (int a = 0; a < 2; a++) begin
        az_off[a] = '0;
        az_step[a] = '0;
      end
      row_win_off = '0;
      col_win_off = '0;
      for (int e = 0; e < MAX_LANES; e++) begin
        el_off[e] = '0;
        el_step[e] = '0;
      end
    endfunction

    function bf_steering copy();
      bf_steering other;
      other = new();
      for (int a = 0; a < 2; a++) begin
        other.az_off[a] = az_off[a];
        other.az_step[a] = az_step[a];
      end
      other.row_win_off = row_win_off;
      other.col_win_off = col_win_off;
      for (int e = 0; e < MAX_LANES; e++) begin
        other.el_off[e] = el_off[e];
        other.el_step[e] = el_step[e];
      end
      return other;
    endfunction
  endclass

  class bf_transmit;
    int serial;
    int burst_len;
    int depth;
    int zone_len;
    bf_steering steer;

    bit [191:0] sample[];
    bit received[];
    int beats;

    bit closed;
    bit early;
    bit empty;
    int last;

    bit [63:0] expect_data[];
    bit expect_last[];
    bit expect_known[];

    int partial[2][];
    bit partial_known[];
    int partial_count;

    function new(int serial_number, int burst, int samples, int zone, bf_steering set);
      serial = serial_number;
      burst_len = burst;
      depth = samples;
      zone_len = zone;
      steer = set;
      sample = new[ROWS * samples];
      received = new[ROWS * samples];
      foreach (received[i])
        received[i] = 1'b0;
      beats = 0;
      closed = 0;
      early = 0;
      empty = 0;
      last = -1;
      partial_count = 0;
    endfunction

    function int block_beats();
      return ROWS * burst_len;
    endfunction

    function void add(bit [191:0] data);
      int block;
      int position;
      int row;
      int time_index;
      block = beats / block_beats();
      position = beats % block_beats();
      row = position / burst_len;
      time_index = block * burst_len + position % burst_len;
      sample[row * depth + time_index] = data;
      received[row * depth + time_index] = 1'b1;
      beats++;
    endfunction

    function int complete_blocks();
      return beats / block_beats();
    endfunction

    function int expected_beats();
      return expect_data.size();
    endfunction
  endclass

  class bf_model;
    int lines;
    int lanes;
    int beats_per_time;

    int burst_len;
    int depth;
    int zone_len;
    bit run;
    bit [2:0] flags;
    bf_steering shadow;

    bit [63:0] profile[3][256];
    bit [1:0]  profile_known[3][256];
    bit [27:0] zone_word[ZONES];
    bit        zone_known[ZONES];

    int hanning[33][32];

    bf_transmit open_tx;
    bf_transmit closed_tx;
    bf_transmit opened_tx;
    int serial;
    string problems[$];

    // core cycles on which the last line beat of a transmit was taken, since the core reset
    longint sent_cycle[$];

    function new(int line_count);
      lines = line_count;
      lanes = line_count / 2;
      beats_per_time = (line_count + 3) / 4;
      shadow = new();
      serial = 0;
      for (int s = 0; s < 3; s++)
        for (int w = 0; w < 256; w++) begin
          profile[s][w] = '0;
          profile_known[s][w] = 2'b00;
        end
      for (int z = 0; z < ZONES; z++) begin
        zone_word[z] = '0;
        zone_known[z] = 1'b0;
      end
      build_hanning();
      core_reset();
    endfunction

    // Exact ties (sin^2 = 1/2 at widths 2, 6, 10 and so on) round up to 128. A tiny
    // bias is added because the double result lands just below the tie at some widths.
    function void build_hanning();
      real pi;
      real s;
      real value;
      pi = 3.14159265358979323846;
      for (int width = 0; width <= 32; width++)
        for (int p = 0; p < 32; p++) begin
          hanning[width][p] = 0;
          if (width >= 1 && p < width) begin
            s = $sin(pi * (real'(p) + 0.5) / real'(width));
            value = 255.0 * s * s + 0.5 + 1.0e-9;
            hanning[width][p] = int'($floor(value));
          end
        end
    endfunction

    function void core_reset();
      burst_len = 64;
      depth = 1024;
      zone_len = 64;
      run = 0;
      flags = '0;
      shadow.clear();
      open_tx = null;
      closed_tx = null;
      opened_tx = null;
      sent_cycle.delete();
    endfunction

    function bit [31:0] id_value();
      return 32'h5942_0000 + 256 * REVISION + lines;
    endfunction

    // transmit count

    function void transmit_sent(longint cycle);
      sent_cycle.push_back(cycle);
    endfunction

    // TX_COUNT with every last line beat taken on that core cycle or earlier
    function bit [15:0] tx_count_at(longint cycle);
      int count;
      count = 0;
      foreach (sent_cycle[i])
        if (sent_cycle[i] <= cycle)
          count++;
      return 16'(count);
    endfunction

    // register map

    function reg_kind_t reg_kind(int addr);
      if (addr == ADDR_ID)
        return KIND_ID;
      if (addr == ADDR_STATUS)
        return KIND_STATUS;
      if (addr == ADDR_CTRL)
        return KIND_CTRL;
      if (addr >= ADDR_BURST_LEN && addr <= ADDR_ZONE_LEN)
        return KIND_CONFIG;
      if (addr == ADDR_FLAGS)
        return KIND_FLAGS;
      if (addr == ADDR_TX_COUNT)
        return KIND_TX_COUNT;
      if (addr >= ADDR_AZ_OFF && addr <= ADDR_COL_WIN_OFF)
        return KIND_STEERING;
      if (addr >= ADDR_EL_OFF && addr < ADDR_EL_OFF + lanes)
        return KIND_STEERING;
      if (addr >= ADDR_EL_STEP && addr < ADDR_EL_STEP + lanes)
        return KIND_STEERING;
      if (addr >= ADDR_ZONE && addr < ADDR_ZONE + ZONES)
        return KIND_ZONE;
      if (addr >= ADDR_PROFILE && addr < ADDR_PROFILE + 3 * 512)
        return KIND_PROFILE;
      return KIND_UNMAPPED;
    endfunction

    function bit config_value_ok(int addr, bit [31:0] data);
      int value;
      case (addr)
        ADDR_BURST_LEN: begin
          value = int'(data[6:0]);
          return value % 2 == 0 && value >= 16 && value <= 64
                 && depth % value == 0 && zone_len % value == 0;
        end
        ADDR_DEPTH: begin
          value = int'(data[11:0]);
          return value >= 16 && value % burst_len == 0;
        end
        ADDR_ZONE_LEN: begin
          value = int'(data[11:0]);
          return value != 0 && value % burst_len == 0;
        end
        default:
          return 0;
      endcase
    endfunction

    function void write_register(int addr, bit [31:0] data);
      int index;
      case (reg_kind(addr))
        KIND_CTRL:
          run = data[0];
        KIND_CONFIG: begin
          if (addr == ADDR_BURST_LEN)
            burst_len = int'(data[6:0]);
          else if (addr == ADDR_DEPTH)
            depth = int'(data[11:0]);
          else
            zone_len = int'(data[11:0]);
        end
        KIND_FLAGS:
          flags = flags & ~data[2:0];
        KIND_STEERING: begin
          if (addr == ADDR_AZ_OFF || addr == ADDR_AZ_OFF + 1)
            shadow.az_off[addr - ADDR_AZ_OFF] = data[19:0];
          else if (addr == ADDR_AZ_STEP || addr == ADDR_AZ_STEP + 1)
            shadow.az_step[addr - ADDR_AZ_STEP] = data[15:0];
          else if (addr == ADDR_ROW_WIN_OFF)
            shadow.row_win_off = data[7:0];
          else if (addr == ADDR_COL_WIN_OFF)
            shadow.col_win_off = data[7:0];
          else if (addr >= ADDR_EL_STEP)
            shadow.el_step[addr - ADDR_EL_STEP] = data[15:0];
          else
            shadow.el_off[addr - ADDR_EL_OFF] = data[19:0];
        end
        KIND_ZONE: begin
          zone_word[addr - ADDR_ZONE] = data[27:0];
          zone_known[addr - ADDR_ZONE] = 1'b1;
        end
        KIND_PROFILE: begin
          index = addr - ADDR_PROFILE;
          if (index % 2 == 0) begin
            profile[index / 512][(index % 512) / 2][31:0] = data;
            profile_known[index / 512][(index % 512) / 2][0] = 1'b1;
          end else begin
            profile[index / 512][(index % 512) / 2][63:32] = data;
            profile_known[index / 512][(index % 512) / 2][1] = 1'b1;
          end
        end
        default: ;
      endcase
    endfunction

    // Value that a read returns, with the bits that the check may compare.
    function void read_register(int addr, output bit [31:0] value, output bit [31:0] mask,
                                output bit known);
      int index;
      value = '0;
      mask = 32'hFFFF_FFFF;
      known = 1;
      case (reg_kind(addr))
        KIND_ID:
          value = id_value();
        KIND_CTRL:
          value = {31'b0, run};
        KIND_CONFIG: begin
          if (addr == ADDR_BURST_LEN)
            value = burst_len;
          else if (addr == ADDR_DEPTH)
            value = depth;
          else
            value = zone_len;
        end
        KIND_FLAGS:
          value = {29'b0, flags};
        // depends on the core cycle that decodes the read, see tx_count_at
        KIND_TX_COUNT: begin
          value = {16'b0, tx_count_at(64'sh7FFF_FFFF_FFFF_FFFF)};
          known = 0;
        end
        KIND_STEERING: begin
          if (addr == ADDR_AZ_OFF || addr == ADDR_AZ_OFF + 1)
            value = {12'b0, shadow.az_off[addr - ADDR_AZ_OFF]};
          else if (addr == ADDR_AZ_STEP || addr == ADDR_AZ_STEP + 1)
            value = {16'b0, shadow.az_step[addr - ADDR_AZ_STEP]};
          else if (addr == ADDR_ROW_WIN_OFF)
            value = {24'b0, shadow.row_win_off};
          else if (addr == ADDR_COL_WIN_OFF)
            value = {24'b0, shadow.col_win_off};
          else if (addr >= ADDR_EL_STEP)
            value = {16'b0, shadow.el_step[addr - ADDR_EL_STEP]};
          else
            value = {12'b0, shadow.el_off[addr - ADDR_EL_OFF]};
        end
        KIND_ZONE: begin
          value = {4'b0, zone_word[addr - ADDR_ZONE]};
          known = zone_known[addr - ADDR_ZONE];
        end
        KIND_PROFILE: begin
          index = addr - ADDR_PROFILE;
          if (index % 2 == 0) begin
            value = profile[index / 512][(index % 512) / 2][31:0];
            known = profile_known[index / 512][(index % 512) / 2][0];
          end else begin
            // bit 63 of a profile word is unused
            value = profile[index / 512][(index % 512) / 2][63:32];
            mask = 32'h7FFF_FFFF;
            known = profile_known[index / 512][(index % 512) / 2][1];
          end
        end
        default: begin
          known = 0;
        end
      endcase
    endfunction

    // tables

    function int zone_of(bf_transmit tx, int t);
      int z;
      z = t / tx.zone_len;
      return z > ZONES - 1 ? ZONES - 1 : z;
    endfunction

    function bit [20:0] slot(int z, int j);
      int s;
      int w;
      int i;
      s = (j / 3) % 3;
      w = 4 * z + j / 9;
      i = j % 3;
      return profile[s][w][21 * i +: 21];
    endfunction

    function bit zone_loaded(int z);
      bit ok;
      ok = zone_known[z];
      for (int j = 0; j <= 32; j++)
        if (profile_known[(j / 3) % 3][4 * z + j / 9] != 2'b11)
          ok = 0;
      return ok;
    endfunction

    function int focus(bit [20:0] entry, int t, int t0);
      longint start;
      longint slope;
      start = longint'(entry[11:0]);
      slope = longint'(wrap(longint'(entry[20:12]), 9));
      return wrap(start * 128 + longint'(t - t0) * slope, 20);
    endfunction

    function void window(int centre_field, int width_field, int offset_field, output int weight[16]);
      int centre;
      int width;
      int low;
      int p;
      centre = wrap(centre_field, 7) + wrap(offset_field, 8);
      width = width_field > 32 ? 32 : width_field;
      low = centre - width / 2;
      for (int k = 0; k < 16; k++) begin
        p = k - low;
        weight[k] = (width >= 1 && p >= 0 && p < width) ? hanning[width][p] : 0;
      end
    endfunction

    function void row_window(int z, bf_steering set, output int weight[16]);
      window(int'(zone_word[z][6:0]), int'(zone_word[z][13:7]), int'(set.row_win_off), weight);
    endfunction

    function void col_window(int z, bf_steering set, output int weight[16]);
      window(int'(zone_word[z][20:14]), int'(zone_word[z][27:21]), int'(set.col_win_off), weight);
    endfunction

    // framing

    function void accept_beat(bit [191:0] data, bit start);
      closed_tx = null;
      opened_tx = null;
      if (start) begin
        if (open_tx != null)
          close(open_tx, 1);
        open_tx = new(serial, burst_len, depth, zone_len, shadow.copy());
        serial++;
        opened_tx = open_tx;
      end else if (open_tx == null) begin
        flags[FLAG_ORPHAN] = 1'b1;
        return;
      end
      open_tx.add(data);
      if (open_tx.beats == ROWS * open_tx.depth)
        close(open_tx, 0);
    endfunction

    function void close(bf_transmit tx, bit early);
      int blocks;
      tx.closed = 1;
      tx.early = early;
      blocks = tx.complete_blocks();
      tx.last = blocks * tx.burst_len - 1;
      if (early)
        flags[FLAG_EARLY_END] = 1'b1;
      if (blocks == 0) begin
        tx.empty = 1;
        flags[FLAG_EMPTY] = 1'b1;
        tx.expect_data = new[0];
        tx.expect_last = new[0];
        tx.expect_known = new[0];
      end else begin
        compute(tx, tx.last);
      end
      closed_tx = tx;
      if (open_tx == tx)
        open_tx = null;
    endfunction

    // Expected line beats of a transmit up to output time last. For a transmit that a
    // core reset cut off, last is DEPTH - 1 and beats whose reads were not received are
    // marked unknown.
    function void compute(bf_transmit tx, int last);
      int count;
      int nb;
      int weight[16];
      int tap[ROWS][CHANNELS][3];
      int fchan;
      int d0;
      int d1;
      int coarse[CHANNELS];
      int coarse_before[CHANNELS];
      bit step[CHANNELS];
      int fine[CHANNELS][2];
      int q;
      int interp;
      longint acc[2];
      int line_value[];
      bit line_known;
      bit [20:0] entry;
      int corr;
      int frow;
      int dc;
      int d;
      int read_time;
      int z;
      int last_zone;
      bit [191:0] cur;
      bit [63:0] word;

      count = last + 1;
      nb = beats_per_time;
      tx.partial[0] = new[ROWS * count];
      tx.partial[1] = new[ROWS * count];
      tx.partial_known = new[ROWS * count];
      tx.partial_count = count;
      line_value = new[lines];

      last_zone = zone_of(tx, last);
      for (int zz = 0; zz <= last_zone; zz++)
        if (!zone_loaded(zz))
          problems.push_back($sformatf("model: transmit %0d uses zone %0d, whose tables were not all loaded",
                                       tx.serial, zz));

      // row pass
      for (int r = 0; r < ROWS; r++)
        for (int c = 0; c < CHANNELS; c++)
          for (int k = 0; k < 3; k++)
            tap[r][c][k] = 0;
      for (int t = 0; t < count; t++) begin
        z = zone_of(tx, t);
        row_window(z, tx.steer, weight);
        for (int c = 0; c < CHANNELS; c++) begin
          fchan = focus(slot(z, c), t, z * tx.zone_len);
          d0 = wrap(longint'(fchan) + longint'(wrap(tx.steer.az_off[0], 20))
                    + longint'(c) * longint'(wrap(tx.steer.az_step[0], 16)), 20);
          d1 = wrap(longint'(fchan) + longint'(wrap(tx.steer.az_off[1], 20))
                    + longint'(c) * longint'(wrap(tx.steer.az_step[1], 16)), 20);
          coarse[c] = (d0 < d1 ? d0 : d1) >>> 10;
          fine[c][0] = d0 - coarse[c] * 1024;
          fine[c][1] = d1 - coarse[c] * 1024;
          step[c] = t >= 1 && ((coarse[c] - coarse_before[c]) & 1023) == 1;
          coarse_before[c] = coarse[c];
        end
        for (int r = 0; r < ROWS; r++) begin
          tx.partial_known[r * count + t] = tx.received[r * tx.depth + t];
          if (!tx.partial_known[r * count + t]) begin
            tx.partial[0][r * count + t] = 0;
            tx.partial[1][r * count + t] = 0;
            continue;
          end
          cur = tx.sample[r * tx.depth + t];
          acc[0] = 0;
          acc[1] = 0;
          for (int c = 0; c < CHANNELS; c++) begin
            // on a step the beat repeats the last raw sample, so the older taps stay
            if (!step[c]) begin
              tap[r][c][2] = tap[r][c][1];
              tap[r][c][1] = tap[r][c][0];
            end
            tap[r][c][0] = wrap(cur[12 * c +: 12], 12);
            for (int a = 0; a < 2; a++) begin
              q = (fine[c][a] + 128) >>> 8;
              if (q > 7)
                q = 7;
              if (q < 4)
                interp = 4 * tap[r][c][0] + q * (tap[r][c][1] - tap[r][c][0]);
              else
                interp = 4 * tap[r][c][1] + (q - 4) * (tap[r][c][2] - tap[r][c][1]);
              acc[a] += longint'(weight[c]) * longint'(interp);
            end
          end
          tx.partial[0][r * count + t] = sat16(round_shift(acc[0], 10));
          tx.partial[1][r * count + t] = sat16(round_shift(acc[1], 10));
        end
      end

      // column pass and line packing
      tx.expect_data = new[count * nb];
      tx.expect_last = new[count * nb];
      tx.expect_known = new[count * nb];
      for (int t = 0; t < count; t++) begin
        z = zone_of(tx, t);
        col_window(z, tx.steer, weight);
        entry = slot(z, 32);
        corr = wrap(entry[11:0], 12);
        line_known = 1;
        for (int e = 0; e < lanes; e++) begin
          acc[0] = 0;
          acc[1] = 0;
          for (int r = 0; r < ROWS; r++) begin
            entry = slot(z, 16 + r);
            frow = focus(entry, t, z * tx.zone_len);
            dc = wrap(longint'(frow) + longint'(wrap(tx.steer.el_off[e], 20))
                      + longint'(r) * longint'(wrap(tx.steer.el_step[e], 16))
                      + longint'(corr) * 128, 20);
            d = dc >>> 10;
            if (d < 0)
              d = 0;
            if (d > 63)
              d = 63;
            read_time = t + d;
            if (read_time <= last) begin
              if (!tx.partial_known[r * count + read_time])
                line_known = 0;
              for (int a = 0; a < 2; a++)
                acc[a] += longint'(weight[r]) * longint'(tx.partial[a][r * count + read_time]);
            end
          end
          for (int a = 0; a < 2; a++)
            line_value[2 * e + a] = sat16(round_shift(acc[a], 12));
        end
        for (int k = 0; k < nb; k++) begin
          word = '0;
          for (int j = 0; j < 4; j++)
            if (4 * k + j < lines)
              word[16 * j +: 16] = line_value[4 * k + j][15:0];
          tx.expect_data[t * nb + k] = word;
          tx.expect_last[t * nb + k] = (t == last) && (k == nb - 1);
          tx.expect_known[t * nb + k] = line_known;
        end
      end
    endfunction
  endclass

endpackage
