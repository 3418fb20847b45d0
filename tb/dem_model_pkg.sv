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
  localparam bit [15:0] ADDR_ROUND_TRIP = 16'h0028;
  localparam bit [15:0] ADDR_ROUND_MAX  = 16'h002C;
  localparam bit [15:0] ADDR_DROP_CAUSE = 16'h0030;
  localparam bit [15:0] ADDR_WINDOW     = 16'h1000;
  localparam bit [31:0] ID_VALUE        = 32'h4445_4D31;

  // Feedback observation
  localparam int NO_ROUND_TRIP    = -8;
  localparam int CAUSE_INDEX      = 0;
  localparam int CAUSE_STALE      = 1;
  localparam int CAUSE_GENERATION = 2;
  localparam int CAUSE_SPACING    = 3;

  // A feedback driven after edge n is at the port in cycle n + 1 and changes
  // the observation registers at edge n + 3. A capture is decided seven
  // cycles before sel_capture leaves, so a feedback is judged for good only
  // once the captures of the next seven cycles are seen.
  localparam int OBSERVE_DELAY    = 3;
  localparam int DECIDE_AHEAD     = 7;
  localparam int OBSERVE_LAG      = 12;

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
  // Feedback observation registers
  // --------------------------------------------------------------------------
  // The registers are stepped OBSERVE_LAG edges behind the bench. A write
  // lands at one unknown edge of its access, so FB_ROUND_MAX and the drop
  // flags are kept as sets of candidate values, each with a bit that tells
  // whether the write in flight has landed yet.
  class dem_observe_model;
    localparam int RING     = 8192;
    localparam int MAX_KEEP = 8;

    typedef struct {
      bit [15:0] address;
      bit [3:0]  mask;
      int        first;
      int        last;
    } write_t;

    // Events by edge
    bit [3:0]  drop_at [int];
    int        accept_at [int];
    bit        reset_at [int];

    // Writes with their windows, and the edge that a write in flight holds
    write_t    writes [$];
    int        hold_from;
    bit        holding;

    // State after edge done
    int        done;
    int        trip_last;
    bit [3:0]  cause_last;
    bit [31:0] flag_cands;
    int        max_cands [$];

    // History by edge
    int        hist_edge [RING];
    int        hist_trip [RING];
    bit [3:0]  hist_cause [RING];
    bit [15:0] hist_flags [RING];
    int        hist_max [RING][MAX_KEEP];
    int        hist_max_count [RING];

    // Writes of the drop flags whose window held a drop
    int        clears_meeting_drops;

    function new();
      done = 0;
      holding = 0;
      clears_meeting_drops = 0;
      for (int e = 0; e < RING; e++) hist_edge[e] = -1;
      set_reset();
    endfunction

    function void set_reset();
      trip_last = NO_ROUND_TRIP;
      cause_last = 0;
      flag_cands = 32'd1;
      max_cands = '{encode(NO_ROUND_TRIP, 0)};
    endfunction

    function int encode(int value, bit landed);
      return 2 * (value + 16) + landed;
    endfunction

    function int decode(int code);
      return code / 2 - 16;
    endfunction

    // Internal dac reset at this edge; later events of the old run are lost
    function void reset(int edge_index);
      int keys [$];
      foreach (drop_at[e]) if (e >= edge_index) keys.push_back(e);
      foreach (keys[k]) drop_at.delete(keys[k]);
      keys = {};
      foreach (accept_at[e]) if (e >= edge_index) keys.push_back(e);
      foreach (keys[k]) accept_at.delete(keys[k]);
      reset_at[edge_index] = 1;
    endfunction

    function void post_drop(int edge_index, bit [3:0] causes);
      drop_at[edge_index] = causes;
    endfunction

    function void post_accept(int edge_index, int trip);
      accept_at[edge_index] = trip;
    endfunction

    // A write to an observation register starts; edges from first on wait
    function void hold(int first);
      holding = 1;
      hold_from = first;
    endfunction

    function void write(bit [15:0] address, bit [31:0] data, int first, int last);
      write_t w;
      holding = 0;
      if (address != ADDR_ROUND_MAX && address != ADDR_DROP_CAUSE) return;
      w.address = address;
      w.mask = data[3:0];
      w.first = first;
      w.last = (last < first) ? first : last;
      writes.push_back(w);
    endfunction

    function void release_hold();
      holding = 0;
    endfunction

    function void advance_to(int target);
      while (done < target) begin
        if (holding && done + 1 >= hold_from) return;
        step(done + 1);
      end
    endfunction

    function void step(int e);
      bit        in_window = 0;
      bit        last_edge = 0;
      bit        drop = drop_at.exists(e);
      bit        accept = accept_at.exists(e);
      bit [3:0]  causes = drop ? drop_at[e] : 4'd0;
      int        trip = accept ? accept_at[e] : 0;
      write_t    w;
      bit [31:0] next_flags = 0;
      int        next_max [$];
      int        slot = e % RING;

      if (writes.size() > 0 && e >= writes[0].first) begin
        in_window = 1;
        w = writes[0];
        last_edge = (e >= w.last);
      end

      if (reset_at.exists(e)) begin
        set_reset();
        if (in_window) begin
          flag_cands = 32'h1_0000;
          max_cands = '{encode(NO_ROUND_TRIP, 1)};
        end
        reset_at.delete(e);
      end else begin
        if (accept) trip_last = trip;
        if (drop) cause_last = causes;
        if (drop && in_window && w.address == ADDR_DROP_CAUSE) clears_meeting_drops += 1;

        // Drop flags
        for (int c = 0; c < 32; c++) begin
          bit [3:0] value = c[3:0];
          bit       landed = c[4];
          if (!flag_cands[c]) continue;
          if (in_window && w.address == ADDR_DROP_CAUSE && !landed) begin
            next_flags[{1'b1, (value & ~w.mask) | causes}] = 1;
            if (!last_edge) next_flags[{1'b0, value | causes}] = 1;
          end else begin
            next_flags[{landed, value | causes}] = 1;
          end
        end
        flag_cands = next_flags;

        // Largest round trip
        foreach (max_cands[m]) begin
          int  value = decode(max_cands[m]);
          bit  landed = max_cands[m][0];
          int  kept = (accept && trip > value) ? trip : value;
          if (in_window && w.address == ADDR_ROUND_MAX && !landed) begin
            add_unique(next_max, encode(accept ? trip : NO_ROUND_TRIP, 1));
            if (!last_edge) add_unique(next_max, encode(kept, 0));
          end else begin
            add_unique(next_max, encode(kept, landed));
          end
        end
        max_cands = next_max;
      end

      // A write's last edge settles it
      if (in_window && last_edge) begin
        bit [31:0] settled = 0;
        int        cleared [$];
        for (int c = 0; c < 32; c++) if (flag_cands[c]) settled[c % 16] = 1;
        flag_cands = settled;
        foreach (max_cands[m]) add_unique(cleared, encode(decode(max_cands[m]), 0));
        max_cands = cleared;
        void'(writes.pop_front());
      end

      drop_at.delete(e);
      accept_at.delete(e);
      done = e;
      hist_edge[slot] = e;
      hist_trip[slot] = trip_last;
      hist_cause[slot] = cause_last;
      hist_flags[slot] = flag_cands[15:0] | flag_cands[31:16];
      hist_max_count[slot] = 0;
      foreach (max_cands[m]) begin
        int value = decode(max_cands[m]);
        bit seen = 0;
        for (int j = 0; j < hist_max_count[slot]; j++) if (hist_max[slot][j] == value) seen = 1;
        if (!seen && hist_max_count[slot] < MAX_KEEP) begin
          hist_max[slot][hist_max_count[slot]] = value;
          hist_max_count[slot] += 1;
        end
      end
    endfunction

    function void add_unique(ref int values [$], input int value);
      foreach (values[v]) if (values[v] == value) return;
      values.push_back(value);
    endfunction

    // Register value after edge e
    function bit holds(bit [15:0] address, bit [31:0] data, int e);
      int slot = e % RING;
      if (hist_edge[slot] != e) return 0;
      case (address)
        ADDR_ROUND_TRIP: return data == 32'(hist_trip[slot]);
        ADDR_ROUND_MAX: begin
          for (int j = 0; j < hist_max_count[slot]; j++) if (data == 32'(hist_max[slot][j])) return 1;
          return 0;
        end
        ADDR_DROP_CAUSE: return data[31:12] == 0 && data[7:4] == 0 && data[11:8] == hist_cause[slot]
                                && hist_flags[slot][data[3:0]];
        default: return 0;
      endcase
    endfunction

    // Values allowed after edge e, for messages
    function string allowed(bit [15:0] address, int e);
      int    slot = e % RING;
      string text = "";
      if (hist_edge[slot] != e) return "none kept";
      case (address)
        ADDR_ROUND_TRIP: text = $sformatf("%0d", hist_trip[slot]);
        ADDR_ROUND_MAX: for (int j = 0; j < hist_max_count[slot]; j++) text = {text, $sformatf(" %0d", hist_max[slot][j])};
        default: begin
          text = $sformatf("causes %b flags", hist_cause[slot]);
          for (int v = 0; v < 16; v++) if (hist_flags[slot][v]) text = {text, $sformatf(" %b", 4'(v))};
        end
      endcase
      return text;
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

    // Feedback observation, and drops that a capture in flight may still turn
    typedef struct {
      int         cycle;
      bit [5:0]   tag;
      bit [127:0] data;
      bit [3:0]   causes;
    } drop_t;
    dem_observe_model observe;
    drop_t       recent_drops [$];
    int          revised [$];
    bit          revise_conflict;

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
      observe = new();
      revise_conflict = 0;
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
      recent_drops = {};
    endfunction

    // Internal dac reset at this cycle
    function void dac_reset(int cycle);
      registers_reset();
      observe.reset(cycle);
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
      revise(cycle, tag);
    endfunction

    // Causes of a feedback by the rules of acceptance
    function bit [3:0] causes_of(int cycle, bit [5:0] tag);
      int       i = tag[4:0];
      bit [3:0] causes = 0;
      bit       outstanding;
      outstanding = (i < DEPTH) && tag_captured[i] && !tag_accepted[i]
                    && (cycle - tag_capture_cycle[i] <= RETIRE);
      causes[CAUSE_INDEX] = (i >= DEPTH);
      causes[CAUSE_STALE] = (i < DEPTH) && !outstanding;
      causes[CAUSE_GENERATION] = outstanding && (tag[5] != tag_gen[i]);
      causes[CAUSE_SPACING] = any_accept && (cycle - last_accept_cycle < FB_SPACING);
      return causes;
    endfunction

    // A capture seen now was decided DECIDE_AHEAD cycles before, so a stale
    // drop of its index in those cycles met it: the generation decides, and
    // with the right one the feedback was accepted. revised lists the
    // cycles of feedbacks turned into accepts.
    function void revise(int cycle, bit [5:0] tag);
      int i = tag[4:0];
      revised = {};
      foreach (recent_drops[d]) begin
        drop_t    drop = recent_drops[d];
        bit [3:0] causes;
        if (drop.tag[4:0] != i || drop.cycle < cycle - DECIDE_AHEAD || drop.cycle >= cycle) continue;
        if (!drop.causes[CAUSE_STALE]) continue;
        causes = drop.causes;
        causes[CAUSE_STALE] = 0;
        causes[CAUSE_GENERATION] = (drop.tag[5] != tag[5]);
        recent_drops[d].causes = causes;
        if (drop.cycle + OBSERVE_DELAY <= observe.done) revise_conflict = 1;
        if (causes != 0) begin
          observe.post_drop(drop.cycle + OBSERVE_DELAY, causes);
          continue;
        end
        if (any_accept && last_accept_cycle > drop.cycle) revise_conflict = 1;
        fb_dropped -= 1;
        observe.drop_at.delete(drop.cycle + OBSERVE_DELAY);
        accept(drop.cycle, tag, drop.data);
        revised.push_back(drop.cycle);

        // Later drops in its spacing window
        foreach (recent_drops[later]) begin
          if (recent_drops[later].cycle <= drop.cycle) continue;
          if (recent_drops[later].cycle - drop.cycle >= FB_SPACING) continue;
          recent_drops[later].causes[CAUSE_SPACING] = 1;
          observe.post_drop(recent_drops[later].cycle + OBSERVE_DELAY, recent_drops[later].causes);
        end
      end
    endfunction

    // Feedback at the port in this cycle; returns 1 when accepted
    function bit feedback(int cycle, bit [5:0] tag, bit [127:0] data);
      bit       ok;
      bit [3:0] causes = causes_of(cycle, tag);
      ok = (tag[4:0] < DEPTH) && tag_captured[tag[4:0]] && !tag_accepted[tag[4:0]]
           && (cycle - tag_capture_cycle[tag[4:0]] <= RETIRE)
           && (tag[5] == tag_gen[tag[4:0]])
           && (!any_accept || cycle - last_accept_cycle >= FB_SPACING);
      while (recent_drops.size() > 0 && recent_drops[0].cycle < cycle - 2 * FB_SPACING) void'(recent_drops.pop_front());
      if (ok != (causes == 0)) revise_conflict = 1;
      if (!ok) begin
        fb_dropped += 1;
        observe.post_drop(cycle + OBSERVE_DELAY, causes);
        recent_drops.push_back('{cycle: cycle, tag: tag, data: data, causes: causes});
        return 0;
      end
      accept(cycle, tag, data);
      return 1;
    endfunction

    function void accept(int cycle, bit [5:0] tag, bit [127:0] data);
      int     i = tag[4:0];
      int     base;
      fb_accepted += 1;
      observe.post_accept(cycle + OBSERVE_DELAY, cycle - tag_capture_cycle[i]);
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
