// ----------------------------------------------------------------------------
// dem_model_pkg.sv  Cycle reference model of tile and top
// ----------------------------------------------------------------------------

package dem_model_pkg;

  // --------------------------------------------------------------------------
  // Sizes and register map
  // --------------------------------------------------------------------------
  localparam int DEPTH        = dem_pkg::QUEUE_DEPTH;
  localparam int PHASES       = 8;
  localparam int CELLS        = 78;
  localparam int RETIRE       = DEPTH * 32;
  localparam int QUIET        = DEPTH * 32 + 16;
  localparam int FB_SPACING   = 32;

  // Bounds the bench allows for timing that the design may choose
  localparam int DRAIN_SPAN   = 400;   // drain start to its last word written
  localparam int FREE_AFTER   = 45;    // accepted feedback to its tag free again

  localparam bit [15:0] ADDR_ID         = 16'h0000;
  localparam bit [15:0] ADDR_CONTROL    = 16'h0004;
  localparam bit [15:0] ADDR_PERIOD     = 16'h0008;
  localparam bit [15:0] ADDR_DRAIN      = 16'h000C;
  localparam bit [15:0] ADDR_GAIN       = 16'h0010;
  localparam bit [15:0] ADDR_STATUS     = 16'h0014;
  localparam bit [15:0] ADDR_ACCEPTED   = 16'h0018;
  localparam bit [15:0] ADDR_DROPPED    = 16'h001C;
  localparam bit [15:0] ADDR_CAPTURES   = 16'h0020;
  localparam bit [15:0] ADDR_DRAINS     = 16'h0024;
  localparam bit [15:0] ADDR_WINDOW     = 16'h1000;
  localparam bit [31:0] ID_VALUE        = 32'h4445_4D31;

  // --------------------------------------------------------------------------
  // Arithmetic
  // --------------------------------------------------------------------------
  function automatic longint sat16(longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return value;
  endfunction

  function automatic longint sat32(longint value);
    if (value > 64'sh7FFF_FFFF) return 64'sh7FFF_FFFF;
    if (value < -64'sh8000_0000) return -64'sh8000_0000;
    return value;
  endfunction

  function automatic longint signed_code(bit [13:0] code);
    return longint'(code) - 8192;
  endfunction

  function automatic longint residual(bit [15:0] observation, bit [13:0] code, bit [15:0] gain);
    longint obs;
    longint product;
    obs = longint'($signed(observation));
    product = longint'(gain) * signed_code(code);
    return sat16(obs - (product >>> 14));
  endfunction

  function automatic int popcount(bit [77:0] value, int low, int high);
    int count = 0;
    for (int i = low; i <= high; i++) count += value[i];
    return count;
  endfunction

  // --------------------------------------------------------------------------
  // LFSR bank
  // --------------------------------------------------------------------------
  function automatic bit [38:0] lfsr_seed(int phase, int index);
    bit [2:0] phase_bits = phase[2:0];
    bit [1:0] index_bits = index[1:0];
    return {phase_bits, index_bits, 34'h1_2345_6789};
  endfunction

  // R from the current states, and the states after one cycle
  function automatic void lfsr_cycle(ref bit [38:0] state[4], output bit [115:0] bits);
    for (int m = 0; m < 4; m++) begin
      bit [28:0] out;
      bit [38:0] next;
      for (int j = 0; j < 29; j++) out[j] = state[m][38-j] ^ state[m][34-j];
      for (int i = 0; i < 39; i++) next[i] = (i < 29) ? out[28-i] : state[m][i-29];
      for (int j = 0; j < 29; j++) bits[29*m+j] = out[j];
      state[m] = next;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Randomizer tree levels
  // --------------------------------------------------------------------------
  typedef struct {
    int size;
    int count [64];
    int cap [64];
  } level_t;

  function automatic level_t root_level(int capacity, int count);
    level_t level;
    level.size = 1;
    level.count[0] = count;
    level.cap[0] = capacity;
    return level;
  endfunction

  // Splits every node of one level in left-to-right order. Capacity-1 nodes
  // are leaves and pass on unchanged without taking bits.
  function automatic level_t split_level(level_t level, bit enable, bit [115:0] bits, ref int pointer);
    level_t next;
    next.size = 0;
    for (int i = 0; i < level.size; i++) begin
      int c = level.cap[i];
      int n = level.count[i];
      int cl;
      int cr;
      int nl;
      if (c == 1) begin
        next.count[next.size] = n;
        next.cap[next.size] = 1;
        next.size += 1;
        continue;
      end
      cl = (c + 1) / 2;
      cr = c / 2;
      if (cl == cr) begin
        bit b = bits[pointer];
        pointer += 1;
        nl = (n >> 1) + ((n & 1) & int'(b));
      end else begin
        int r = int'(bits[pointer +: 6]);
        int q = (n * cl) / c;
        int rem = (n * cl) % c;
        int t = (rem * 64 + (c >> 1)) / c;
        pointer += 6;
        nl = q + ((r < t) ? 1 : 0);
      end
      if (!enable) nl = (n < cl) ? n : cl;
      next.count[next.size] = nl;
      next.cap[next.size] = cl;
      next.count[next.size + 1] = n - nl;
      next.cap[next.size + 1] = cr;
      next.size += 2;
    end
    return next;
  endfunction

  // Level of a tree with every count zero
  function automatic level_t empty_level(int capacity, int depth);
    level_t level = root_level(capacity, 0);
    int pointer = 0;
    for (int l = 0; l < depth; l++) level = split_level(level, 1'b0, 116'd0, pointer);
    return level;
  endfunction

  // --------------------------------------------------------------------------
  // Tile
  // --------------------------------------------------------------------------
  class dem_tile_model;
    int        phase;
    bit [38:0] lfsr [4];

    // T1
    bit        t1_valid;
    bit [13:0] t1_code;
    bit        en_q;
    bit        en_taint_q;
    bit [13:0] held;

    // T2 to T5
    level_t    t2_msb;
    level_t    t2_mid;
    bit [3:0]  t2_lsb;
    bit        t2_taint;
    level_t    t3_msb;
    level_t    t3_mid;
    bit [3:0]  t3_lsb;
    bit        t3_taint;
    level_t    t4_msb;
    level_t    t4_mid;
    bit [3:0]  t4_lsb;
    bit        t4_taint;
    level_t    t5_msb;
    level_t    t5_mid;
    bit [3:0]  t5_lsb;
    bit        t5_taint;

    // T6
    bit [81:0] sel;
    bit        sel_taint;

    function new(int phase);
      this.phase = phase;
      reset();
    endfunction

    function void reset();
      for (int m = 0; m < 4; m++) lfsr[m] = lfsr_seed(phase, m);
      t1_valid = 0;
      t1_code = 0;
      en_q = 0;
      en_taint_q = 0;
      held = 14'd8192;
      t2_msb = empty_level(63, 0);
      t2_mid = empty_level(15, 0);
      t3_msb = empty_level(63, 2);
      t3_mid = empty_level(15, 2);
      t4_msb = empty_level(63, 4);
      t4_mid = empty_level(15, 4);
      t5_msb = empty_level(63, 6);
      t5_mid = t4_mid;
      t2_lsb = 0;
      t3_lsb = 0;
      t4_lsb = 0;
      t5_lsb = 0;
      t2_taint = 0;
      t3_taint = 0;
      t4_taint = 0;
      t5_taint = 0;
      sel = 0;
      sel_taint = 0;
    endfunction

    // One rising edge with the tile's pin values of the cycle before it
    function void step(bit rst, bit valid, bit [13:0] code, bit enable, bit enable_taint);
      bit [115:0] bits;
      int         pointer;
      bit [81:0]  next_sel;
      bit [13:0]  t2_code;
      level_t     half;

      if (rst) begin
        reset();
        return;
      end

      lfsr_cycle(lfsr, bits);

      // T6
      next_sel = 0;
      for (int k = 0; k < 63; k++) next_sel[k] = (t5_msb.count[k] != 0);
      for (int k = 0; k < 15; k++) next_sel[63+k] = (t5_mid.count[k] != 0);
      next_sel[81:78] = t5_lsb;
      sel = next_sel;
      sel_taint = t5_taint;

      // T5: MSB levels 5 and 6
      pointer = 64;
      half = split_level(t4_msb, en_q, bits, pointer);
      t5_msb = split_level(half, en_q, bits, pointer);
      t5_mid = t4_mid;
      t5_lsb = t4_lsb;
      t5_taint = t4_taint | en_taint_q;

      // T4: levels 3 and 4 of both trees
      pointer = 26;
      half = split_level(t3_msb, en_q, bits, pointer);
      t4_msb = split_level(half, en_q, bits, pointer);
      half = split_level(t3_mid, en_q, bits, pointer);
      t4_mid = split_level(half, en_q, bits, pointer);
      t4_lsb = t3_lsb;
      t4_taint = t3_taint | en_taint_q;

      // T3: levels 1 and 2 of both trees
      pointer = 0;
      half = split_level(t2_msb, en_q, bits, pointer);
      t3_msb = split_level(half, en_q, bits, pointer);
      half = split_level(t2_mid, en_q, bits, pointer);
      t3_mid = split_level(half, en_q, bits, pointer);
      t3_lsb = t2_lsb;
      t3_taint = t2_taint | en_taint_q;

      // T2: encoder with held code
      t2_code = t1_valid ? t1_code : held;
      held = t2_code;
      t2_msb = root_level(63, int'(t2_code[13:8]));
      t2_mid = root_level(15, int'(t2_code[7:4]));
      t2_lsb = t2_code[3:0];
      t2_taint = 0;

      // T1
      t1_valid = valid;
      t1_code = code;
      en_q = enable;
      en_taint_q = enable_taint;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Top sample path: reset stages, input register, tiles, output register
  // --------------------------------------------------------------------------
  class dem_path_model;
    dem_tile_model tiles [PHASES];

    // Reset synchronizer and stages 3 and 4
    bit        sync_1;
    bit        sync_2;
    bit        stage_3;
    bit        stage_4;

    bit        in_valid;
    bit [111:0] in_data;
    bit [655:0] out_sel;
    bit [7:0]  out_taint;

    function new();
      for (int p = 0; p < PHASES; p++) tiles[p] = new(p);
      sync_1 = 0;
      sync_2 = 0;
      stage_3 = 0;
      stage_4 = 0;
      in_valid = 0;
      in_data = 0;
      out_sel = 0;
      out_taint = 0;
    endfunction

    // Internal reset at the coming edge
    function bit in_reset();
      return !stage_4;
    endfunction

    // One rising edge with the port values of the cycle before it
    function void step(bit rst_n, bit valid, bit [111:0] data, bit enable, bit enable_taint);
      bit rst = !stage_4;

      for (int p = 0; p < PHASES; p++) begin
        out_sel[82*p +: 82] = rst ? 82'd0 : tiles[p].sel;
        out_taint[p] = rst ? 1'b0 : tiles[p].sel_taint;
      end
      for (int p = 0; p < PHASES; p++) begin
        tiles[p].step(rst, in_valid, in_data[14*p +: 14], enable, enable_taint);
      end
      in_valid = rst ? 1'b0 : valid;
      in_data = rst ? 112'd0 : data;

      stage_4 = stage_3;
      stage_3 = sync_2;
      sync_2 = rst_n ? sync_1 : 1'b0;
      sync_1 = rst_n;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Learner: tags, feedback, residuals, drains and registers
  // --------------------------------------------------------------------------
  class dem_learner_model;

    // Registers
    bit          dem_enable;
    bit          capture_enable;
    bit          restart_flag;
    bit [15:0]   period;
    bit [7:0]    drain_count;
    bit [15:0]   gain;
    int unsigned fb_accepted;
    int unsigned fb_dropped;
    int unsigned captures;

    // Tags
    bit          tag_captured [32];
    bit          tag_gen [32];
    bit          tag_accepted [32];
    int          tag_capture_cycle [32];
    int          tag_accept_cycle [32];
    bit [111:0]  tag_word [32];
    bit [77:0]   tag_snap [32][PHASES];
    int          last_accept_cycle;
    bit          any_accept;

    // Residual sums: prefix[j] is the sum of the first j contributions
    longint      prefix [$];
    int          accept_cycle_of [$];
    int          since_drain;

    // Drains and reset epochs
    int          drain_start [$];
    int          drain_index [$];
    int          drain_epoch [$];
    bit          drain_restart [$];
    bit          drain_aborted [$];
    int          epoch;
    int          epoch_base [$];
    int          first_valid_drain;
    bit          overlap_seen;
    bit          bist_owner;

    function new();
      for (int w = 0; w < PHASES * CELLS; w++) prefix.push_back(0);
      epoch = 0;
      epoch_base.push_back(0);
      first_valid_drain = 0;
      overlap_seen = 0;
      registers_reset();
    endfunction

    function int accepted_total();
      return accept_cycle_of.size();
    endfunction

    function void registers_reset();
      dem_enable = 1;
      capture_enable = 1;
      restart_flag = 1;
      period = 32;
      drain_count = 16;
      gain = 16'h8000;
      fb_accepted = 0;
      fb_dropped = 0;
      captures = 0;
      for (int i = 0; i < 32; i++) begin
        tag_captured[i] = 0;
        tag_gen[i] = 0;
        tag_accepted[i] = 0;
      end
      any_accept = 0;
      since_drain = 0;
      bist_owner = 0;
    endfunction

    // Internal dac reset at this cycle
    function void dac_reset(int cycle);
      registers_reset();
      foreach (drain_start[d]) begin
        if (cycle < drain_start[d] + DRAIN_SPAN) drain_aborted[d] = 1;
      end
      epoch += 1;
      epoch_base.push_back(accepted_total());
    endfunction

    // Drains wait while the BIST owns the SRAMs
    function void bist_begin();
      bist_owner = 1;
    endfunction

    // BIST overwrites every word and sets the restart flag at its end. A
    // drain that came due meanwhile starts in that cycle, and the set wins
    // as for a write of CONTROL.restart, so the next drain writes too.
    function void bist_end(int cycle);
      bist_owner = 0;
      restart_flag = 1;
      first_valid_drain = drain_start.size();
      if (since_drain >= drain_limit()) begin
        start_drain(cycle);
        restart_flag = 1;
      end
    endfunction

    function int drain_limit();
      if (drain_count < 16) return 16;
      if (drain_count > 128) return 128;
      return drain_count;
    endfunction

    function int period_limit();
      return (period < 32) ? 32 : int'(period);
    endfunction

    function void write_register(bit [15:0] address, bit [31:0] data);
      case (address)
        ADDR_CONTROL: begin
          dem_enable = data[0];
          capture_enable = data[1];
          if (data[2]) restart_flag = 1;
        end
        ADDR_PERIOD: period = data[15:0];
        ADDR_DRAIN:  drain_count = data[7:0];
        ADDR_GAIN:   gain = data[15:0];
        default: ;
      endcase
    endfunction

    // Tag state for the capture rules, with margins for the design's choices
    function bit surely_free(int index, int cycle);
      if (!tag_captured[index]) return 1;
      if (tag_accepted[index]) return cycle >= tag_accept_cycle[index] + FREE_AFTER;
      return cycle >= tag_capture_cycle[index] + RETIRE + 12;
    endfunction

    function bit surely_busy(int index, int cycle);
      if (!tag_captured[index] || cycle < tag_capture_cycle[index]) return 0;
      if (tag_accepted[index]) return cycle <= tag_accept_cycle[index] + 1;
      return cycle <= tag_capture_cycle[index] + RETIRE;
    endfunction

    function void capture(int cycle, bit [5:0] tag, bit [111:0] word, bit [655:0] sel);
      int i = tag[4:0];
      tag_captured[i] = 1;
      tag_gen[i] = tag[5];
      tag_accepted[i] = 0;
      tag_capture_cycle[i] = cycle;
      tag_word[i] = word;
      for (int p = 0; p < PHASES; p++) tag_snap[i][p] = sel[82*p +: 78];
      captures += 1;
    endfunction

    // Feedback at the port in this cycle; returns 1 when accepted
    function bit feedback(int cycle, bit [5:0] tag, bit [127:0] data);
      int     i = tag[4:0];
      bit     ok;
      int     base;
      ok = (i < DEPTH) && tag_captured[i] && !tag_accepted[i]
           && (cycle - tag_capture_cycle[i] <= RETIRE)
           && (tag[5] == tag_gen[i])
           && (!any_accept || cycle - last_accept_cycle >= FB_SPACING);
      if (!ok) begin
        fb_dropped += 1;
        return 0;
      end

      fb_accepted += 1;
      tag_accepted[i] = 1;
      tag_accept_cycle[i] = cycle;
      any_accept = 1;
      last_accept_cycle = cycle;

      // Contributions of every cell_index
      base = prefix.size() - PHASES * CELLS;
      for (int p = 0; p < PHASES; p++) begin
        longint r = residual(data[16*p +: 16], tag_word[i][14*p +: 14], gain);
        for (int k = 0; k < CELLS; k++) begin
          prefix.push_back(prefix[base + p*CELLS + k] + (tag_snap[i][p][k] ? r : -r));
        end
      end
      accept_cycle_of.push_back(cycle);

      since_drain += 1;
      if (since_drain >= drain_limit() && !bist_owner) start_drain(cycle);
      return 1;
    endfunction

    function void start_drain(int cycle);
      if (drain_start.size() > 0 && cycle < drain_start[$] + DRAIN_SPAN) overlap_seen = 1;
      drain_start.push_back(cycle);
      drain_index.push_back(accepted_total());
      drain_epoch.push_back(epoch);
      drain_restart.push_back(restart_flag);
      drain_aborted.push_back(0);
      restart_flag = 0;
      since_drain = 0;
    endfunction

    function longint prefix_at(int j, int p, int k);
      return prefix[j*PHASES*CELLS + p*CELLS + k];
    endfunction

    // Contribution indices that drain d may have taken for one cell_index
    function void drain_window(int d, output int low, output int high);
      int e = drain_epoch[d];
      int limit = (e + 1 < epoch_base.size()) ? epoch_base[e+1] : accepted_total();
      low = drain_index[d] - 2;
      if (low < epoch_base[e]) low = epoch_base[e];
      high = drain_index[d];
      while (high < limit && accept_cycle_of[high] <= drain_start[d] + DRAIN_SPAN) high += 1;
    endfunction

    // Drains completed and started, for the DRAINS register
    function void drain_counts(int cycle_start, int cycle_end, output int done, output int started);
      done = 0;
      started = 0;
      foreach (drain_start[d]) begin
        if (drain_epoch[d] != epoch) continue;
        if (drain_start[d] + DRAIN_SPAN < cycle_start) done += 1;
        if (drain_start[d] < cycle_end) started += 1;
      end
    endfunction

    // Values that an SRAM word may hold for a read between two cycles. known
    // is 0 where the model cannot tell (no drain yet, after BIST, or after a
    // drain cut short by reset). boundaries holds the drain boundary of each
    // candidate of the last drain.
    function void word_candidates(int phase, int cell_index, int cycle_start, int cycle_end,
                                  output longint values[$], output int boundaries[$],
                                  output bit known);
      int last = -1;
      int writers[$];
      values = {};
      boundaries = {};
      known = 1;
      foreach (drain_start[d]) if (drain_start[d] < cycle_end) last = d;
      if (last < 0) begin
        known = 0;
        return;
      end
      writers.push_back(last);

      // A drain still running may not have reached the word yet
      if (cycle_start < drain_start[last] + DRAIN_SPAN) begin
        if (last == 0 || last - 1 < first_valid_drain) begin
          known = 0;
          return;
        end
        writers.push_back(last - 1);
      end
      foreach (writers[w]) begin
        int x = writers[w];
        int restart = -1;
        int base_low;
        int base_high;
        int low;
        int high;
        if (x < first_valid_drain || drain_aborted[x]) begin
          known = 0;
          return;
        end
        for (int y = x; y >= first_valid_drain; y--) begin
          if (drain_aborted[y]) break;
          if (drain_restart[y]) begin
            restart = y;
            break;
          end
        end
        if (restart < 0) begin
          known = 0;
          return;
        end
        if (restart > 0 && drain_epoch[restart-1] == drain_epoch[restart]) begin
          drain_window(restart - 1, base_low, base_high);
        end else begin
          base_low = epoch_base[drain_epoch[restart]];
          base_high = base_low;
        end
        drain_window(x, low, high);
        for (int j = low; j <= high; j++) begin
          for (int b = base_low; b <= base_high; b++) begin
            if (b > j) continue;
            values.push_back(sat32(prefix_at(j, phase, cell_index) - prefix_at(b, phase, cell_index)));
            boundaries.push_back(w == 0 ? j : -1);
          end
        end
      end
    endfunction
  endclass

endpackage
