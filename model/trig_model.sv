// ==============================================================================
// trig_model.sv    Reference model of ports and registers
// ==============================================================================

package trig_model_pkg;

  // ----------------------------------------------------------------------------
  // Sizes and stages
  // ----------------------------------------------------------------------------

  localparam int LATENCY        = 14;
  localparam int DECISION_EDGE  = 13;
  localparam int WINDOW_BYTES   = 20;
  localparam int WINDOW_LAST    = 7;
  localparam int NUM_COUNTERS   = 4;
  localparam int NUM_TIMERS     = 2;
  localparam int MAX_BRANCHES   = 512;
  localparam int NUM_MASK_CMP   = 16;

  // ----------------------------------------------------------------------------
  // Register map
  // ----------------------------------------------------------------------------

  localparam bit [15:0] ADDR_ID            = 16'h0000;
  localparam bit [15:0] ADDR_REVISION      = 16'h0004;
  localparam bit [15:0] ADDR_CTRL          = 16'h0008;
  localparam bit [15:0] ADDR_STATUS        = 16'h0010;
  localparam bit [15:0] ADDR_COUNTER       = 16'h0020;
  localparam bit [15:0] ADDR_TIMER         = 16'h0030;
  localparam bit [15:0] ADDR_COUNTER_LIMIT = 16'h0040;
  localparam bit [15:0] ADDR_TIMER_LIMIT   = 16'h0050;
  localparam bit [15:0] ADDR_TYPE_MATCH    = 16'h0060;
  localparam bit [15:0] ADDR_PROTO_MATCH   = 16'h006C;
  localparam bit [15:0] ADDR_RULE          = 16'h0100;
  localparam bit [15:0] ADDR_RANGE         = 16'h0200;
  localparam bit [15:0] ADDR_MASK_CMP      = 16'h0400;
  localparam bit [15:0] ADDR_RESERVED      = 16'h0800;
  localparam bit [15:0] ADDR_SRAM          = 16'h1000;

  localparam bit [31:0] ID_VALUE      = 32'h5452_4947;
  localparam bit [7:0]  REVISION_CODE = 8'h0A;

  typedef enum int {
    REG_NONE, REG_ID, REG_REVISION, REG_CTRL, REG_STATUS,
    REG_COUNTER, REG_TIMER, REG_CONFIG
  } reg_kind_e;

  // ----------------------------------------------------------------------------
  // Stream word and decision fields
  // ----------------------------------------------------------------------------

  typedef struct packed {
    logic [1:0]  proto;
    logic        err;
    logic [1:0]  eop_lane;
    logic        eop;
    logic [1:0]  sop_lane;
    logic        sop;
    logic [3:0]  k;
    logic [31:0] data;
    logic        valid;
  } stream_word_t;

  localparam int DEC_KEEP       = 0;
  localparam int DEC_TRIGGER    = 1;
  localparam int DEC_SLICE      = 2;
  localparam int DEC_EVALUATED  = 3;
  localparam int DEC_SPACING    = 4;
  localparam int DEC_INCOMPLETE = 5;
  localparam int DEC_FIRED      = 6;
  localparam int DEC_XTRIG      = 7;
  localparam int DEC_RULE       = 8;
  localparam int DEC_STATE      = 10;
  localparam int DEC_FIRST      = 14;

  // Rule word fields
  localparam int RULE_NEXT      = 14;
  localparam int RULE_TRIGGER   = 18;
  localparam int RULE_DROP      = 19;
  localparam int RULE_SLICE     = 20;
  localparam int RULE_COUNT_SEL = 21;
  localparam int RULE_COUNT_INC = 23;
  localparam int RULE_COUNT_CLR = 24;
  localparam int RULE_TIMER_SEL = 25;
  localparam int RULE_TIMER_GO  = 26;
  localparam int RULE_XTRIG     = 27;
  localparam int RULE_ENABLE    = 31;

  function automatic bit [31:0] rule_word(int sel_a, bit inv_a, int sel_b, bit inv_b,
                                          int next_state, bit enable = 1);
    bit [31:0] word;
    word = '0;
    word[5:0]   = sel_a[5:0];
    word[6]     = inv_a;
    word[12:7]  = sel_b[5:0];
    word[13]    = inv_b;
    word[17:14] = next_state[3:0];
    word[31]    = enable;
    return word;
  endfunction

  // ============================================================================
  // Configuration words and SRAM contents
  // ============================================================================

  class trig_config;

    int unsigned num_mask_cmp       = 0;
    bit          num_mask_cmp_known = 0;
    bit [31:0]   value [int];
    bit [31:0]   other [int];
    int          unknown_uses       = 0;
    string       unknown_note       = "";

    function new();
      num_mask_cmp = 16;
    endfunction

    static function reg_kind_e kind(bit [15:0] address, int unsigned masked = 16);
      int offset;
      if (address[1:0] != 2'b00) return REG_NONE;
      if (address == ADDR_ID) return REG_ID;
      if (address == ADDR_REVISION) return REG_REVISION;
      if (address == ADDR_CTRL) return REG_CTRL;
      if (address == ADDR_STATUS) return REG_STATUS;
      if (address >= ADDR_COUNTER && address < ADDR_COUNTER + 16) return REG_COUNTER;
      if (address >= ADDR_TIMER && address < ADDR_TIMER + 8) return REG_TIMER;
      if (address >= ADDR_COUNTER_LIMIT && address < ADDR_COUNTER_LIMIT + 16) return REG_CONFIG;
      if (address >= ADDR_TIMER_LIMIT && address < ADDR_TIMER_LIMIT + 8) return REG_CONFIG;
      if (address >= ADDR_TYPE_MATCH && address <= ADDR_PROTO_MATCH) return REG_CONFIG;
      if (address >= ADDR_RULE && address < ADDR_RULE + 256) return REG_CONFIG;
      if (address >= ADDR_RANGE && address < ADDR_RANGE + 16 * 12) begin
        offset = address & 16'hF;
        return (offset < 12) ? REG_CONFIG : REG_NONE;
      end
      if (address >= ADDR_MASK_CMP && address < ADDR_MASK_CMP + 64 * masked) begin
        offset = address & 16'h3F;
        return (offset < 32) ? REG_CONFIG : REG_NONE;
      end
      if (address >= ADDR_SRAM && address < ADDR_SRAM + 6 * 4096) return REG_CONFIG;
      return REG_NONE;
    endfunction

    static function bit [31:0] defined_bits(bit [15:0] address);
      if (address >= ADDR_SRAM) return 32'h0000_00FF;
      if (address >= ADDR_TYPE_MATCH && address < ADDR_PROTO_MATCH) return 32'h0000_FFFF;
      if (address == ADDR_PROTO_MATCH) return 32'h0000_000F;
      if (address >= ADDR_RULE && address < ADDR_RULE + 256) return 32'h9FFF_FFFF;
      if (address >= ADDR_RANGE && address < ADDR_RANGE + 16 * 12 && (address & 16'hF) == 8)
        return 32'h0000_0007;
      return 32'hFFFF_FFFF;
    endfunction

    function bit known(bit [15:0] address);
      return value.exists(address) && !other.exists(address);
    endfunction

    function void write(bit [15:0] address, bit [31:0] data);
      value[address] = data & defined_bits(address);
      other.delete(address);
    endfunction

    // A write that may or may not have been performed leaves both values possible
    function void write_maybe(bit [15:0] address, bit [31:0] data);
      bit [31:0] masked;
      masked = data & defined_bits(address);
      if (!value.exists(address)) return;
      if (other.exists(address)) begin
        if (masked != value[address] && masked != other[address]) begin
          value.delete(address);
          other.delete(address);
        end
        return;
      end
      if (masked != value[address]) other[address] = masked;
    endfunction

    function bit [31:0] get(bit [15:0] address);
      if (!known(address)) begin
        unknown_uses++;
        if (unknown_note == "") unknown_note = $sformatf("word 0x%04h", address);
        return '0;
      end
      return value[address];
    endfunction

    // Check a read of a configuration word, learning values that were never written
    function string check_read(bit [15:0] address, bit [31:0] data);
      bit [31:0] defined;
      defined = defined_bits(address);
      if ((data & ~defined) != 0)
        return $sformatf("read 0x%04h = 0x%08h sets undefined bits", address, data);
      if (!value.exists(address)) begin
        value[address] = data;
        return "";
      end
      if (other.exists(address)) begin
        if (data != value[address] && data != other[address])
          return $sformatf("read 0x%04h = 0x%08h, neither 0x%08h nor 0x%08h",
                           address, data, value[address], other[address]);
        value[address] = data;
        other.delete(address);
        return "";
      end
      if (data != value[address])
        return $sformatf("read 0x%04h = 0x%08h, expected 0x%08h", address, data, value[address]);
      return "";
    endfunction

  endclass

  // ============================================================================
  // Packet seen at a SOP word
  // ============================================================================

  class trig_packet;

    longint    sop_edge               = 0;
    bit        taken                  = 0;
    bit [1:0]  proto                  = 0;
    bit [7:0]  bytes [WINDOW_BYTES]   = '{default: 0};
    bit        present [WINDOW_BYTES] = '{default: 0};
    int        count                  = 0;
    bit        ended                  = 0;
    bit        error                  = 0;
    bit        kchar                  = 0;
    bit        incomplete             = 0;
    bit [35:0] hits                   = 0;
    bit [35:0] hits_known             = 0;

    function void feed(stream_word_t word, bit [3:0] lanes);
      for (int lane = 0; lane < 4; lane++) begin
        if (lanes[lane] && count < WINDOW_BYTES) begin
          bytes[count]   = word.data[8*lane +: 8];
          present[count] = 1;
          if (word.k[lane]) kchar = 1;
          count++;
        end
      end
      if (lanes != 0 && word.err) error = 1;
    endfunction

    function bit [31:0] dword(int first);
      return {bytes[first+3], bytes[first+2], bytes[first+1], bytes[first]};
    endfunction

    function bit dword_present(int first);
      return present[first] && present[first+1] && present[first+2] && present[first+3];
    endfunction

  endclass

  // ============================================================================
  // Sequencer state under one timing hypothesis
  // ============================================================================

  class trig_branch;

    // A pulse taken at a disarming edge may or may not set its latch
    bit latch_sets_at_disarm = 0;

    bit        armed                  = 0;
    bit        default_keep           = 0;
    int        arm_age                = 0;
    bit [3:0]  state                  = 0;
    bit [31:0] counter [NUM_COUNTERS] = '{default: 0};
    // {pending, clear, increment} of the last fired rule, made at the edge after its decision
    bit [2:0]  count_action           = 0;
    bit [1:0]  count_sel              = 0;
    longint    timer [NUM_TIMERS]     = '{default: 0};
    bit        running [NUM_TIMERS]   = '{default: 0};
    bit [1:0]  latch                  = 0;
    bit        triggered              = 0;

    bit        write_pending  = 0;
    realtime   performed_at   = 0;
    bit [15:0] decision_stage = 0;
    bit [15:0] decision_out   = 0;
    bit [1:0]  xtrig_stage    = 0;
    bit [1:0]  xtrig_out      = 0;
    bit [31:0] history [$];

    function void reset();
      armed          = 0;
      default_keep   = 1;
      arm_age        = 3;
      state          = 0;
      latch          = 0;
      triggered      = 0;
      decision_stage = 0;
      decision_out   = 0;
      xtrig_stage    = 0;
      xtrig_out      = 0;
      count_action   = 0;
      count_sel      = 0;
      foreach (counter[k]) counter[k] = 0;
      foreach (timer[j]) begin
        timer[j]   = 0;
        running[j] = 0;
      end
    endfunction

    function trig_branch copy();
      trig_branch twin;
      twin = new();
      twin.latch_sets_at_disarm = latch_sets_at_disarm;
      twin.armed          = armed;
      twin.default_keep   = default_keep;
      twin.arm_age        = arm_age;
      twin.state          = state;
      twin.counter        = counter;
      twin.count_action   = count_action;
      twin.count_sel      = count_sel;
      twin.timer          = timer;
      twin.running        = running;
      twin.latch          = latch;
      twin.triggered      = triggered;
      twin.write_pending  = write_pending;
      twin.performed_at   = performed_at;
      twin.decision_stage = decision_stage;
      twin.decision_out   = decision_out;
      twin.xtrig_stage    = xtrig_stage;
      twin.xtrig_out      = xtrig_out;
      twin.history        = history;
      return twin;
    endfunction

    function bit same(trig_branch b);
      if (latch_sets_at_disarm != b.latch_sets_at_disarm) return 0;
      if (armed != b.armed || default_keep != b.default_keep || arm_age != b.arm_age) return 0;
      if (state != b.state || latch != b.latch || triggered != b.triggered) return 0;
      if (write_pending != b.write_pending) return 0;
      if (decision_stage != b.decision_stage || decision_out != b.decision_out) return 0;
      if (xtrig_stage != b.xtrig_stage || xtrig_out != b.xtrig_out) return 0;
      if (counter != b.counter || timer != b.timer || running != b.running) return 0;
      if (count_action != b.count_action || count_sel != b.count_sel) return 0;
      if (history != b.history) return 0;
      return 1;
    endfunction

    function bit [31:0] readable(bit [15:0] address);
      case (trig_config::kind(address))
        REG_CTRL:    return {30'b0, default_keep, armed};
        REG_STATUS:  return {24'b0, latch, triggered, armed, state};
        REG_COUNTER: return counter[(address - ADDR_COUNTER) >> 2];
        REG_TIMER: begin
          longint value;
          value = timer[(address - ADDR_TIMER) >> 2];
          return (value > 64'hFFFF_FFFF) ? 32'hFFFF_FFFF : value[31:0];
        end
        default:     return '0;
      endcase
    endfunction

  endclass

  // ============================================================================
  // Model of the block
  // ============================================================================

  // The core edge that performs a CTRL write is only known to lie inside its transfer, so
  // every candidate edge gets a branch of the sequencer state. Branches that disagree with
  // the east port or a register read are dropped, and identical ones are merged.
  class trig_model;

    trig_config config_words;
    trig_branch branches [$];
    longint     edge_index  = 0;
    bit         sync_first  = 0;
    bit         sync_second = 0;
    bit         active      = 0;

    // Stream and framing
    stream_word_t line [$];
    trig_packet   pipe [$];
    trig_packet   windows [$];
    trig_packet   current;
    bit           packet_open  = 0;
    bit [1:0]     taken_recent = 0;
    bit [1:0]     xtrig_prev   = 0;
    stream_word_t out_word     = '0;

    // Transfer in flight
    bit        transfer_open    = 0;
    bit        transfer_write   = 0;
    bit        transfer_ctrl    = 0;
    bit [15:0] transfer_address = 0;
    bit [2:0]  transfer_size    = 0;
    bit [31:0] transfer_data    = 0;
    realtime   transfer_start   = 0;

    // Core edges that can perform the transfer in flight. The hclk side raises
    // the request at the earliest one hclk edge after acceptance, and not before
    // the handshake of the previous transfer has closed. The request passes two
    // synchronizer flops, so the core acts at the third core edge from there or
    // later. The acknowledge passes two hclk flops before the slave drives its
    // response, so the performing edge lies at least one hclk period before the
    // edge that drives it.
    realtime   hclk_period      = 20.0;
    realtime   core_period      = 13.333;
    realtime   last_edge        = 0;
    realtime   request_after    = 0;
    realtime   request_from     = 0;
    int        request_edges    = 0;
    realtime   history_time [$];
    realtime   perform_by       = 0;
    int        reads_exact      = 0;
    int        reads_free       = 0;
    int        reads_most       = 0;

    // REVISION [31:24], set by the metal layers
    int        metal_revision   = 0;
    string     plusarg_problem  = "";

    function new();
      string text;
      config_words = new();
      if ($value$plusargs("metal_revision=%s", text)) begin
        metal_revision = 0;
        foreach (text[i]) begin
          if (text[i] < "0" || text[i] > "9" || metal_revision > 255) metal_revision = 256;
          else metal_revision = 10 * metal_revision + (text[i] - "0");
        end
        if (text.len() == 0 || metal_revision > 255) begin
          plusarg_problem = {"+metal_revision=", text, " is not a decimal number from 0 to 255"};
          metal_revision  = 0;
        end
      end
      for (int variant = 0; variant < 2; variant++) begin
        trig_branch b;
        b = new();
        b.latch_sets_at_disarm = variant[0];
        b.reset();
        branches.push_back(b);
      end
      reset_front();
    endfunction

    function void reset_front();
      stream_word_t zero;
      zero = '0;
      line.delete();
      pipe.delete();
      windows.delete();
      // Both count from the edge after the word is driven, where the input register takes it
      repeat (LATENCY - 1) line.push_back(zero);
      repeat (DECISION_EDGE - 1) pipe.push_back(null);
      current      = null;
      packet_open  = 0;
      taken_recent = 0;
      xtrig_prev   = 0;
      out_word     = zero;
    endfunction

    // --------------------------------------------------------------------------
    // Framing, one sampled word
    // --------------------------------------------------------------------------

    function trig_packet frame(stream_word_t word);
      trig_packet started;
      bit [3:0]   old_lanes;
      bit [3:0]   new_lanes;
      bit         old_ends;
      bit         new_ends;
      bit         taken_now;
      int         sop_lane;
      int         eop_lane;

      started   = null;
      old_lanes = 0;
      new_lanes = 0;
      old_ends  = 0;
      new_ends  = 0;
      taken_now = 0;
      sop_lane  = word.sop_lane;
      eop_lane  = word.eop_lane;

      if (word.valid) begin
        if (word.sop) begin
          if (word.eop && eop_lane < sop_lane) begin
            for (int lane = 0; lane <= eop_lane; lane++) old_lanes[lane] = 1;
            for (int lane = sop_lane; lane < 4; lane++) new_lanes[lane] = 1;
          end else begin
            for (int lane = 0; lane < sop_lane; lane++) old_lanes[lane] = 1;
            for (int lane = sop_lane; lane <= (word.eop ? eop_lane : 3); lane++) new_lanes[lane] = 1;
            new_ends = word.eop;
          end
          old_ends = packet_open;
        end else if (word.eop) begin
          for (int lane = 0; lane <= eop_lane; lane++) old_lanes[lane] = 1;
          old_ends = packet_open;
        end else begin
          old_lanes = 4'hF;
        end

        if (current != null) begin
          current.feed(word, old_lanes);
          if (old_ends) current.ended = 1;
        end
        if (old_ends) begin
          packet_open = 0;
          current     = null;
        end

        if (word.sop) begin
          started          = new();
          started.sop_edge = edge_index;
          started.proto    = word.proto;
          started.taken    = !(taken_recent[0] || taken_recent[1]);
          taken_now        = started.taken;
          packet_open      = !new_ends;
          current          = null;
          if (started.taken) begin
            started.feed(word, new_lanes);
            started.ended = new_ends;
            windows.push_back(started);
            if (!new_ends) current = started;
          end
        end
      end

      taken_recent = {taken_recent[0], taken_now};

      while (windows.size() > 0 && windows[0].sop_edge + WINDOW_LAST <= edge_index) begin
        trig_packet closed;
        closed = windows.pop_front();
        closed.incomplete = (closed.count < WINDOW_BYTES) && !closed.ended;
        if (current == closed) current = null;
      end

      return started;
    endfunction

    // --------------------------------------------------------------------------
    // Hits and lookups
    // --------------------------------------------------------------------------

    function bit hit(trig_packet packet, int slot);
      bit result;
      if (packet.hits_known[slot]) return packet.hits[slot];
      result = 0;
      if (slot < 16) begin
        if (slot < config_words.num_mask_cmp) begin
          result = 1;
          for (int d = 0; d < 4; d++) begin
            bit [31:0] value;
            bit [31:0] mask;
            value = config_words.get(ADDR_MASK_CMP + 64 * slot + 4 * d);
            mask  = config_words.get(ADDR_MASK_CMP + 64 * slot + 16 + 4 * d);
            for (int lane = 0; lane < 4; lane++) begin
              int index;
              index = 4 + 4 * d + lane;
              if (mask[8*lane +: 8] != 0) begin
                if (!packet.present[index]) result = 0;
                if (((packet.bytes[index] ^ value[8*lane +: 8]) & mask[8*lane +: 8]) != 0) result = 0;
              end
            end
          end
        end
      end else if (slot < 28) begin
        int        r;
        int        first;
        bit [2:0]  select;
        bit [31:0] low;
        bit [31:0] high;
        bit [31:0] dword;
        r      = slot - 16;
        select = config_words.get(ADDR_RANGE + 16 * r + 8);
        first  = (select < 4) ? 4 + 4 * select : 0;
        if (select <= 4 && packet.dword_present(first)) begin
          low    = config_words.get(ADDR_RANGE + 16 * r);
          high   = config_words.get(ADDR_RANGE + 16 * r + 4);
          dword  = packet.dword(first);
          result = (low <= dword) && (dword <= high);
        end
      end else if (slot < 31) begin
        bit [31:0] match;
        match  = config_words.get(ADDR_TYPE_MATCH + 4 * (slot - 28));
        result = packet.present[0] && (((packet.bytes[0] ^ match[7:0]) & match[15:8]) == 0);
      end else if (slot == 31) begin
        bit [31:0] match;
        match  = config_words.get(ADDR_PROTO_MATCH);
        result = match[packet.proto];
      end else if (slot == 32) begin
        result = packet.error;
      end else if (slot == 33) begin
        result = packet.kchar;
      end
      packet.hits[slot]       = result;
      packet.hits_known[slot] = 1;
      return result;
    endfunction

    function bit [5:0] group_hits(trig_packet packet, int group);
      bit [5:0] bits;
      for (int i = 0; i < 6; i++) bits[i] = hit(packet, 6 * group + i);
      return bits;
    endfunction

    function bit event_bit(trig_packet packet, bit [3:0] state, int code);
      int        group;
      bit [9:0]  entry;
      bit [31:0] data;
      group = code / 8;
      entry = {state, group_hits(packet, group)};
      data  = config_words.get(ADDR_SRAM + 4096 * group + 4 * entry);
      return data[code % 8];
    endfunction

    function bit operand(trig_branch b, trig_packet packet, bit [5:0] code);
      if (code < 48) return event_bit(packet, b.state, code);
      if (code < 52) return b.counter[code - 48] >= config_words.get(ADDR_COUNTER_LIMIT + 4 * (code - 48));
      // The count before edge e is e - t - 1, so e - t >= TIMER_LIMIT + 2 becomes the test below
      if (code < 54) begin
        longint limit;
        limit = config_words.get(ADDR_TIMER_LIMIT + 4 * (code - 52));
        return b.running[code - 52] && (b.timer[code - 52] >= limit + 1);
      end
      if (code < 56) return b.latch[code - 54];
      if (code == 56) return packet.incomplete;
      if (code == 63) return 1;
      return 0;
    endfunction

    // --------------------------------------------------------------------------
    // One edge of one branch
    // --------------------------------------------------------------------------

    function void step_branch(trig_branch b, trig_packet packet, bit perform, bit [31:0] data);
      bit        armed_before;
      bit        arm_now;
      bit        disarm_now;
      bit        evaluated;
      bit        set_ok;
      int        age;
      bit        go [NUM_TIMERS];
      bit [15:0] decision;
      bit [1:0]  pulse;

      armed_before = b.armed;
      arm_now      = perform && data[0] && !b.armed;
      disarm_now   = perform && !data[0] && b.armed;
      age          = (b.arm_age < 3) ? b.arm_age + 1 : 3;
      evaluated    = 0;
      decision     = 0;
      pulse        = 0;
      foreach (go[j]) go[j] = 0;

      b.decision_out = b.decision_stage;
      b.xtrig_out    = b.xtrig_stage;

      // counter action of the last decision
      if (b.count_action[2]) begin
        if (b.count_action[1]) b.counter[b.count_sel] = 0;
        else if (b.count_action[0] && b.counter[b.count_sel] != 32'hFFFF_FFFF) b.counter[b.count_sel]++;
        b.count_action = 0;
      end

      // decision stage
      if (packet != null) begin
        decision[DEC_KEEP] = b.default_keep;
        if (!packet.taken) begin
          decision[DEC_SPACING] = 1;
        end else begin
          decision[DEC_INCOMPLETE] = packet.incomplete;
          // An arming edge three or more edges back lies before the address edge
          if (armed_before && !disarm_now && age >= 3) begin
            int        fired;
            bit [31:0] rule;
            evaluated = 1;
            fired     = -1;
            for (int r = 0; r < 4; r++) begin
              bit a;
              bit c;
              rule = config_words.get(ADDR_RULE + 16 * b.state + 4 * r);
              if (rule[RULE_ENABLE]) begin
                a = operand(b, packet, rule[5:0]) ^ rule[6];
                c = operand(b, packet, rule[12:7]) ^ rule[13];
                if (a && c) begin
                  fired = r;
                  break;
                end
              end
            end
            decision[DEC_EVALUATED] = 1;
            if (fired >= 0) begin
              decision[DEC_KEEP]    = !rule[RULE_DROP];
              decision[DEC_TRIGGER] = rule[RULE_TRIGGER];
              decision[DEC_SLICE]   = rule[RULE_SLICE];
              decision[DEC_FIRED]   = 1;
              decision[DEC_XTRIG]   = |rule[RULE_XTRIG +: 2];
              decision[DEC_RULE +: 2]  = fired[1:0];
              decision[DEC_STATE +: 4] = rule[RULE_NEXT +: 4];
              b.state = rule[RULE_NEXT +: 4];
              b.count_action = {1'b1, rule[RULE_COUNT_CLR], rule[RULE_COUNT_INC]};
              b.count_sel    = rule[RULE_COUNT_SEL +: 2];
              if (rule[RULE_TIMER_GO]) go[rule[RULE_TIMER_SEL]] = 1;
              // FIRST from metal revision 1 on, against TRIGGERED as held before this edge
              if (rule[RULE_TRIGGER]) begin
                decision[DEC_FIRST] = (metal_revision >= 1) && !b.triggered;
                b.triggered = 1;
              end
              pulse = rule[RULE_XTRIG +: 2];
            end else begin
              decision[DEC_STATE +: 4] = b.state;
            end
          end
        end
      end
      b.decision_stage = decision;
      b.xtrig_stage    = pulse;

      // timers
      for (int j = 0; j < NUM_TIMERS; j++) begin
        if (go[j]) begin
          b.timer[j]   = 0;
          b.running[j] = 1;
        end else if (b.running[j] && armed_before) begin
          b.timer[j]++;
        end
      end

      // cross-trigger latches
      set_ok  = disarm_now ? b.latch_sets_at_disarm : armed_before;
      b.latch = (evaluated ? 2'b00 : b.latch) | (set_ok ? xtrig_prev : 2'b00);

      // control
      if (perform) b.default_keep = data[1];
      if (arm_now) begin
        b.armed     = 1;
        b.arm_age   = 0;
        b.state     = 0;
        b.latch     = 0;
        b.triggered = 0;
        foreach (b.counter[k]) b.counter[k] = 0;
        foreach (b.timer[j]) begin
          b.timer[j]   = 0;
          b.running[j] = 0;
        end
      end else begin
        b.arm_age = age;
        if (disarm_now) b.armed = 0;
      end
    endfunction

    // --------------------------------------------------------------------------
    // One core_clk edge
    // --------------------------------------------------------------------------

    //   in_reset  core_rst_n is low at this edge
    //   pulsed    core_rst_n fell since the last edge, which clears the synchronizer
    function void step(realtime now, bit in_reset, bit pulsed, stream_word_t word, bit [1:0] xtrig_in);
      trig_packet decided;
      trig_branch next [$];
      bit         candidate;

      edge_index++;
      last_edge = now;
      candidate = 0;
      if (transfer_open && now >= request_from - 0.001) begin
        request_edges++;
        candidate = (request_edges >= 3);
      end

      // A read takes the value held before the edge that performs it
      if (candidate && !transfer_write) begin
        history_time.push_back(now);
        foreach (branches[i]) branches[i].history.push_back(branches[i].readable(transfer_address));
      end

      if (in_reset || pulsed) begin
        sync_first  = 0;
        sync_second = 0;
      end
      active      = sync_second;
      sync_second = sync_first;
      sync_first  = !in_reset;

      if (!active) begin
        reset_front();
        foreach (branches[i]) branches[i].reset();
      end else begin
        trig_packet started;
        started = frame(word);
        pipe.push_back(started);
        decided = pipe.pop_front();
        line.push_back(word);
        out_word = line.pop_front();

        foreach (branches[i]) begin
          trig_branch b;
          b = branches[i];
          if (b.write_pending && transfer_ctrl && candidate) begin
            trig_branch performed;
            performed = b.copy();
            performed.write_pending = 0;
            performed.performed_at  = now;
            step_branch(performed, decided, 1, transfer_data);
            next.push_back(performed);
          end
          step_branch(b, decided, 0, 0);
          next.push_back(b);
        end
        branches = next;
        xtrig_prev = xtrig_in;
      end

      merge();
    endfunction

    function void merge();
      trig_branch kept [$];
      foreach (branches[i]) begin
        bit twin;
        twin = 0;
        foreach (kept[j]) begin
          if (!twin && kept[j].same(branches[i])) begin
            twin = 1;
            if (branches[i].performed_at < kept[j].performed_at) kept[j].performed_at = branches[i].performed_at;
          end
        end
        if (!twin) kept.push_back(branches[i]);
      end
      branches = kept;
    endfunction

    // --------------------------------------------------------------------------
    // Outputs after the last edge
    // --------------------------------------------------------------------------

    // Keep the branches whose decision and cross-trigger pulse match the pins
    function string check_outputs(bit [15:0] decision, bit [1:0] xtrig);
      trig_branch kept [$];
      string      expected;
      foreach (branches[i])
        if (branches[i].decision_out == decision && branches[i].xtrig_out == xtrig)
          kept.push_back(branches[i]);
      if (kept.size() == 0) begin
        expected = "";
        foreach (branches[i]) begin
          string one;
          one = $sformatf(" %04h/%0d", branches[i].decision_out, branches[i].xtrig_out);
          if (i < 4) expected = {expected, one};
        end
        return $sformatf("decision %04h xtrig_out %0d, expected one of%s", decision, xtrig, expected);
      end
      if (kept.size() < branches.size()) branches = kept;
      return "";
    endfunction

    function bit [15:0] some_decision();
      return branches[0].decision_out;
    endfunction

    // --------------------------------------------------------------------------
    // Register transfers
    // --------------------------------------------------------------------------

    function bit armed_everywhere();
      foreach (branches[i]) if (!branches[i].armed) return 0;
      return 1;
    endfunction

    function bit disarmed_everywhere();
      foreach (branches[i]) if (branches[i].armed) return 0;
      return 1;
    endfunction

    function void accept(realtime now, bit write, bit [15:0] address, bit [2:0] size, bit [31:0] data);
      transfer_open    = 1;
      transfer_write   = write;
      transfer_address = address;
      transfer_size    = size;
      transfer_data    = data;
      transfer_start   = now;
      transfer_ctrl    = write && size == 3'b010 && address == ADDR_CTRL;
      request_from     = now + hclk_period;
      if (request_after > request_from) request_from = request_after;
      request_edges    = 0;
      history_time.delete();
      foreach (branches[i]) begin
        branches[i].write_pending = transfer_ctrl;
        branches[i].performed_at  = 0;
        branches[i].history.delete();
      end
    endfunction

    // Close a transfer whose outcome is open because a reset met it
    function void close_uncertain();
      if (transfer_open && transfer_write && transfer_size == 3'b010) begin
        if (trig_config::kind(transfer_address, config_words.num_mask_cmp) == REG_CONFIG)
          config_words.write_maybe(transfer_address, transfer_data);
      end
      close();
    endfunction

    function void close();
      transfer_open = 0;
      transfer_ctrl = 0;
      history_time.delete();
      foreach (branches[i]) begin
        branches[i].write_pending = 0;
        branches[i].history.delete();
      end
      merge();
    endfunction

    // Judge a completed transfer and apply its effect
    //   in_reset  the core domain was in reset, as seen from hclk, for the whole transfer
    //   uncertain a reset edge fell near the transfer, so any response is allowed
    //   response  the hclk edge after which the slave drove its response
    function string complete(bit error, bit [31:0] rdata, bit in_reset, bit uncertain, realtime response);
      string     problem;
      reg_kind_e kind;
      bit [15:0] address;
      bit        word_ok;

      problem    = "";
      perform_by = response - hclk_period + 0.001;
      address = transfer_address;
      word_ok = (transfer_size == 3'b010) && (address[1:0] == 2'b00);
      kind    = trig_config::kind(address, config_words.num_mask_cmp);

      // An ERROR response starts one cycle before the edge that drives its second cycle.
      // Transfers that the AHB front end answers alone leave the bridge as it was.
      if (word_ok && !in_reset && !uncertain)
        request_after = next_request(error ? response - hclk_period : response, response);
      else if (word_ok)
        request_after = 0;

      if (!word_ok) begin
        if (!error) problem = $sformatf("%s of size %0d at 0x%04h answered OKAY",
                                        transfer_write ? "write" : "read", transfer_size, address);
        close();
        return problem;
      end

      if (in_reset) begin
        if (!error) problem = $sformatf("transfer at 0x%04h answered OKAY while the core is in reset", address);
        close();
        return problem;
      end

      if (uncertain) begin
        if (transfer_write) begin
          close_uncertain();
          return "";
        end
        if (!error) problem = check_read(kind, address, rdata);
        close();
        return problem;
      end

      if (transfer_write) begin
        if (transfer_ctrl) begin
          trig_branch kept [$];
          if (error) begin
            problem = "CTRL write answered ERROR";
          end else begin
            foreach (branches[i])
              if (!branches[i].write_pending && branches[i].performed_at <= perform_by) kept.push_back(branches[i]);
            if (kept.size() == 0) problem = "CTRL write answered before any core edge could perform it";
            else branches = kept;
          end
        end else begin
          trig_branch kept [$];
          foreach (branches[i]) if (branches[i].armed == error) kept.push_back(branches[i]);
          if (kept.size() == 0) begin
            problem = $sformatf("write to 0x%04h answered %s while %s", address,
                                error ? "ERROR" : "OKAY", error ? "disarmed" : "armed");
          end else begin
            branches = kept;
            if (!error && kind == REG_CONFIG) config_words.write(address, transfer_data);
          end
        end
      end else begin
        if (error) problem = $sformatf("read of 0x%04h answered ERROR", address);
        else problem = check_read(kind, address, rdata);
      end
      close();
      return problem;
    endfunction

    // Earliest hclk edge for the next request after a handshake whose response started at
    // start. The hclk side drops the request no earlier than that edge, because it drops it
    // as it completes the transfer. The core drops the acknowledge once its two flops show
    // the request low, and a new request waits until the two hclk flops read it 0.
    function realtime next_request(realtime start, realtime hclk_edge);
      realtime core_seen;
      realtime hclk_seen;
      core_seen = next_edge(start, last_edge, core_period) + core_period;
      hclk_seen = next_edge(core_seen, hclk_edge, hclk_period) + hclk_period;
      return hclk_seen + hclk_period;
    endfunction

    // First edge at or after moment on a clock grid through reference. A coincident edge
    // counts, since a synchronizer may catch a change at its own edge.
    static function realtime next_edge(realtime moment, realtime reference, realtime period);
      return reference + $ceil((moment - reference - 0.0005) / period) * period;
    endfunction

    function void bridge_reset();
      request_after = 0;
    endfunction

    function bit [31:0] revision_word(int unsigned masked);
      return {8'(metal_revision), 8'd12, 8'(masked), REVISION_CODE};
    endfunction

    function string check_read(reg_kind_e kind, bit [15:0] address, bit [31:0] rdata);
      case (kind)
        REG_ID:
          if (rdata != ID_VALUE) return $sformatf("ID reads 0x%08h", rdata);
        REG_REVISION: begin
          if (rdata[31:24] != 8'(metal_revision))
            return $sformatf("REVISION reads 0x%08h, expected metal revision %0d in bits 31:24", rdata,
                             metal_revision);
          if (rdata != revision_word(rdata[15:8]))
            return $sformatf("REVISION reads 0x%08h", rdata);
          if (!config_words.num_mask_cmp_known) begin
            if (rdata[15:8] < 12 || rdata[15:8] > 16)
              return $sformatf("REVISION gives %0d masked comparators", rdata[15:8]);
            config_words.num_mask_cmp       = rdata[15:8];
            config_words.num_mask_cmp_known = 1;
          end else if (rdata[15:8] != config_words.num_mask_cmp) begin
            return $sformatf("REVISION reads 0x%08h, earlier %0d comparators", rdata,
                             config_words.num_mask_cmp);
          end
        end
        REG_CTRL, REG_STATUS, REG_COUNTER, REG_TIMER: begin
          trig_branch kept [$];
          bit [31:0]  allowed [$];
          int         most;
          most = 0;
          foreach (branches[i]) begin
            bit        seen;
            bit [31:0] own [$];
            seen = 0;
            foreach (branches[i].history[h]) begin
              if (history_time[h] <= perform_by) begin
                if (branches[i].history[h] == rdata) seen = 1;
                if (!(branches[i].history[h] inside {own})) own.push_back(branches[i].history[h]);
                if (!(branches[i].history[h] inside {allowed})) allowed.push_back(branches[i].history[h]);
              end
            end
            if (own.size() > most) most = own.size();
            if (seen) kept.push_back(branches[i]);
          end
          // Exact when each timing hypothesis left by earlier transfers allows one value
          if (most == 1) reads_exact++;
          else reads_free++;
          if (most > reads_most) reads_most = most;
          if (kept.size() == 0) begin
            string values;
            values = "";
            foreach (allowed[v]) if (v < 12) values = {values, $sformatf(" %0h", allowed[v])};
            if (allowed.size() == 0) values = " none, no core edge could perform it";
            return $sformatf("read 0x%04h = 0x%08h, allowed:%s", address, rdata, values);
          end
          branches = kept;
        end
        REG_CONFIG:
          return config_words.check_read(address, rdata);
        default:
          if (rdata != 0) return $sformatf("unmapped 0x%04h reads 0x%08h", address, rdata);
      endcase
      return "";
    endfunction

    // --------------------------------------------------------------------------
    // Views for the testbench
    // --------------------------------------------------------------------------

    function bit branches_agree(bit [15:0] address, output bit [31:0] value);
      value = branches[0].readable(address);
      foreach (branches[i]) if (branches[i].readable(address) != value) return 0;
      return 1;
    endfunction

  endclass

endpackage
