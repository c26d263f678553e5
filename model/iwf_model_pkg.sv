// Meldorf-IWF reference model

`timescale 1ns/1ps

package iwf_model_pkg;

  // frame numbering
  localparam int     X_COUNT     = 256;
  localparam int     HF_COUNT    = 150;
  localparam int     BFN_COUNT   = 4096;
  localparam longint BF_PER_RF   = 38400;
  localparam longint BF_WRAP     = 64'd157286400;
  localparam int     CORE_PER_BF = 288;
  localparam int     POOL_WORDS  = 2048;

  // global registers
  localparam logic [11:0] R_ID             = 12'h000;
  localparam logic [11:0] R_CONTROL        = 12'h004;
  localparam logic [11:0] R_STATUS         = 12'h008;
  localparam logic [11:0] R_SYNC_BFN       = 12'h00C;
  localparam logic [11:0] R_TIME_NS        = 12'h010;
  localparam logic [11:0] R_FRAME          = 12'h014;
  localparam logic [11:0] R_INC_NOMINAL    = 12'h018;
  localparam logic [11:0] R_TRIM           = 12'h01C;
  localparam logic [11:0] R_SERVO_WINDOW   = 12'h020;
  localparam logic [11:0] R_SERVO_GAINS    = 12'h024;
  localparam logic [11:0] R_SERVO_DELAY    = 12'h028;
  localparam logic [11:0] R_SERVO_SAMPLES  = 12'h02C;
  localparam logic [11:0] R_SERVO_OUTLIERS = 12'h030;
  localparam logic [11:0] R_PLL_NOMINAL    = 12'h034;
  localparam logic [11:0] R_PLL_GAINS      = 12'h038;
  localparam logic [11:0] R_PLL_WORD       = 12'h03C;
  localparam logic [11:0] R_LANE_FILL      = 12'h080;
  localparam logic [11:0] R_SERVO_RESEEDS  = 12'h084;

  // port counters, 0x20 apart
  localparam logic [11:0] R_RX_FRAMES      = 12'h040;
  localparam logic [11:0] R_RX_BAD         = 12'h044;
  localparam logic [11:0] R_RX_DROPPED     = 12'h048;
  localparam logic [11:0] R_RX_OVERFLOW    = 12'h04C;
  localparam logic [11:0] R_RX_UNKNOWN     = 12'h050;

  // context registers, 0x40 apart from 0x400
  localparam logic [11:0] C_CONTROL        = 12'h000;
  localparam logic [11:0] C_REGION         = 12'h004;
  localparam logic [11:0] C_START          = 12'h008;
  localparam logic [11:0] C_AIR_TIME       = 12'h00C;
  localparam logic [11:0] C_CONTAINER      = 12'h010;
  localparam logic [11:0] C_STATE          = 12'h014;
  localparam logic [11:0] C_MESSAGES       = 12'h020;
  localparam logic [11:0] C_SEQ_ERRORS     = 12'h024;
  localparam logic [11:0] C_OVERRUNS       = 12'h028;
  localparam logic [11:0] C_UNDERRUNS      = 12'h02C;

  // CONTROL and STATUS bits
  localparam int CTL_OPTION       = 0;
  localparam int CTL_SERVO_ENABLE = 8;
  localparam int CTL_PLL_ENABLE   = 9;
  localparam int CTL_SYNC_ARM     = 16;
  localparam int ST_OPTION_ACTIVE = 0;
  localparam int ST_SWITCH_BUSY   = 1;
  localparam int ST_LANE0_RUNNING = 2;
  localparam int ST_LANE1_RUNNING = 3;
  localparam int ST_LANE0_UNDER   = 4;
  localparam int ST_LANE1_UNDER   = 5;
  localparam int ST_SERVO_LOCKED  = 8;

  function automatic logic [11:0] port_reg(int port, logic [11:0] base);
    return base + 12'(32 * port);
  endfunction

  function automatic logic [11:0] ctx_reg(int ctx, logic [11:0] offset);
    return 12'h400 + 12'(64 * ctx) + offset;
  endfunction

  // register map
  typedef enum int {REG_NONE, REG_RW, REG_RO, REG_COUNTER} reg_kind_e;

  function automatic reg_kind_e reg_kind(logic [11:0] addr, int contexts);
    int ctx;
    logic [11:0] offset;
    if (addr[1:0] != 2'b00) return REG_NONE;
    if (addr >= 12'h400) begin
      ctx = (int'(addr) - 'h400) / 'h40;
      offset = addr & 12'h03F;
      if (ctx >= contexts) return REG_NONE;
      case (offset)
        C_CONTROL, C_REGION, C_START, C_AIR_TIME, C_CONTAINER: return REG_RW;
        C_STATE: return REG_RO;
        C_MESSAGES, C_SEQ_ERRORS, C_OVERRUNS, C_UNDERRUNS: return REG_COUNTER;
        default: return REG_NONE;
      endcase
    end
    case (addr)
      R_ID, R_STATUS, R_TIME_NS, R_FRAME, R_TRIM, R_SERVO_DELAY, R_PLL_WORD, R_LANE_FILL: return REG_RO;
      R_CONTROL, R_SYNC_BFN, R_INC_NOMINAL, R_SERVO_WINDOW, R_SERVO_GAINS, R_PLL_NOMINAL, R_PLL_GAINS: return REG_RW;
      R_SERVO_SAMPLES, R_SERVO_OUTLIERS, R_SERVO_RESEEDS: return REG_COUNTER;
      default: ;
    endcase
    if (addr >= 12'h040 && addr <= 12'h07C && (addr & 12'h01F) <= 12'h010) return REG_COUNTER;
    return REG_NONE;
  endfunction

  // bits that hold what was written (CONTROL.SYNC_ARM excluded)
  function automatic logic [31:0] reg_rw_mask(logic [11:0] addr);
    if (addr >= 12'h400) begin
      case (addr & 12'h03F)
        C_CONTROL:   return 32'hFFFF_0003;
        C_REGION:    return 32'h3F7F_07FF;
        C_START:     return 32'h0000_FFFF;
        C_AIR_TIME:  return 32'h0FFF_FFFF;
        C_CONTAINER: return 32'h00FF_00FF;
        default:     return 32'h0;
      endcase
    end
    case (addr)
      R_CONTROL:      return 32'h0000_0301;
      R_SYNC_BFN:     return 32'h0000_0FFF;
      R_INC_NOMINAL:  return 32'hFFFF_FFFF;
      R_SERVO_WINDOW: return 32'hFFFF_FFFF;
      R_SERVO_GAINS:  return 32'h071F_1F1F;
      R_PLL_NOMINAL:  return 32'hFFFF_FFFF;
      R_PLL_GAINS:    return 32'h0000_1F1F;
      default:        return 32'h0;
    endcase
  endfunction

  // reset values of registers that hold data at reset
  function automatic logic [31:0] reg_reset(logic [11:0] addr, int contexts);
    if (addr >= 12'h400) begin
      case (addr & 12'h03F)
        C_REGION: return 32'h0101_0000;
        default:  return 32'h0;
      endcase
    end
    case (addr)
      R_ID:           return {16'h4957, 8'd2, 8'(contexts)};
      R_INC_NOMINAL:  return 32'hE77B_425F;
      R_SERVO_WINDOW: return 32'd1000;
      R_SERVO_GAINS:  return 32'h0303_0804;
      R_PLL_NOMINAL:  return 32'h8000_0000;
      R_PLL_GAINS:    return 32'h0000_0004;
      R_PLL_WORD:     return 32'h8000_0000;
      default:        return 32'h0;
    endcase
  endfunction

  // registers whose reset value moves on its own after the reset
  function automatic bit reg_live(logic [11:0] addr);
    if (addr >= 12'h400) return (addr & 12'h03F) == C_STATE;
    return addr inside {R_STATUS, R_TIME_NS, R_FRAME, R_LANE_FILL};
  endfunction

  // frame index from and to {BFN, hyperframe, X}
  function automatic longint frame_index(int bfn, int hf, int x);
    return longint'(bfn) * BF_PER_RF + longint'(hf) * X_COUNT + longint'(x);
  endfunction

  function automatic logic [27:0] frame_fields(longint index);
    longint wrapped;
    wrapped = index % BF_WRAP;
    if (wrapped < 0) wrapped += BF_WRAP;
    return {12'(wrapped / BF_PER_RF), 8'((wrapped % BF_PER_RF) / X_COUNT), 8'(wrapped % X_COUNT)};
  endfunction

  // nearest unwrapped index to a guess
  function automatic longint frame_unwrap(longint wrapped, longint guess);
    longint delta;
    delta = (wrapped - guess) % BF_WRAP;
    if (delta < 0) delta += BF_WRAP;
    if (delta >= BF_WRAP / 2) delta -= BF_WRAP;
    return guess + delta;
  endfunction

  // lane formats
  function automatic int lane_words(bit opt7);
    return opt7 ? 32 : 96;
  endfunction

  function automatic int lane_first_iq(bit opt7);
    return opt7 ? 2 : 6;
  endfunction

  function automatic int lane_samples(bit opt7);
    return opt7 ? 60 : 180;
  endfunction

  function automatic logic [63:0] word0(longint index);
    logic [27:0] f;
    f = frame_fields(index);
    return {8'hBC, f[7:0], f[15:8], f[27:16], 28'h0};
  endfunction

  // IQ sample content, never zero
  function automatic logic [31:0] iq_sample(int unsigned seed, int unsigned index);
    logic [31:0] x;
    x = seed * 32'h9E37_79B1 + index * 32'h85EB_CA77 + 32'h1656_67B1;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B_3C6D;
    x = x ^ (x >> 12);
    x = x * 32'h297A_2D39;
    x = x ^ (x >> 15);
    if (x == 32'h0) x = 32'h0001_0001;
    return x;
  endfunction

  function automatic int unsigned msg_seed(int session, int message, int variant);
    logic [31:0] x;
    x = 32'(session) * 32'h0100_0193 ^ 32'(message) * 32'h0005_BD1E ^ 32'(variant) * 32'h27D4_EB2F;
    if (x == 32'h0) x = 32'h1;
    return x;
  endfunction

  // Ethernet frame
  typedef enum int {FR_IQ, FR_DM, FR_BAD, FR_DROPPED, FR_UNKNOWN} frame_class_e;

  class eth_frame;
    bit          vlan;
    logic [15:0] ethertype = 16'hAEFE;
    logic [3:0]  revision  = 4'd1;
    bit          concat;
    logic [7:0]  msg_type  = 8'd0;
    int          payload_size = -1;
    logic [15:0] pc_id;
    logic [15:0] seq_id;
    int          msg_len = 1;
    int unsigned seed;
    logic [7:0]  meas_id;
    logic [7:0]  action;
    logic [47:0] ts_sec;
    logic [31:0] ts_ns;
    logic [63:0] comp;
    int          cut;
    bit          err;
    bit          gaps;
    string       tag;

    function int header_bytes();
      return vlan ? 22 : 18;
    endfunction

    function int size_field();
      if (payload_size >= 0) return payload_size;
      return (msg_type == 8'd5) ? 20 : 4 + 16 * msg_len;
    endfunction

    // frame bytes as the MAC delivers them, FCS removed
    function void build(ref byte unsigned bytes[$]);
      int size;
      logic [31:0] s;
      bytes.delete();
      bytes = '{8'h02, 8'h00, 8'h5E, 8'h10, 8'h00, 8'h01, 8'h02, 8'h00, 8'h5E, 8'h20, 8'h00, 8'h02};
      if (vlan) bytes = {bytes, 8'h81, 8'h00, 8'h20, 8'h07};
      bytes.push_back(ethertype[15:8]);
      bytes.push_back(ethertype[7:0]);
      size = size_field();
      bytes.push_back({revision, 3'b000, concat});
      bytes.push_back(msg_type);
      bytes.push_back(8'(size >> 8));
      bytes.push_back(8'(size));
      if (msg_type == 8'd5) begin
        bytes.push_back(meas_id);
        bytes.push_back(action);
        for (int i = 5; i >= 0; i--) bytes.push_back(ts_sec[8*i +: 8]);
        for (int i = 3; i >= 0; i--) bytes.push_back(ts_ns[8*i +: 8]);
        for (int i = 7; i >= 0; i--) bytes.push_back(comp[8*i +: 8]);
      end else begin
        bytes.push_back(pc_id[15:8]);
        bytes.push_back(pc_id[7:0]);
        bytes.push_back(seq_id[15:8]);
        bytes.push_back(seq_id[7:0]);
        for (int i = 0; i < 4 * msg_len; i++) begin
          s = iq_sample(seed, i);
          bytes.push_back(s[31:24]);
          bytes.push_back(s[23:16]);
          bytes.push_back(s[15:8]);
          bytes.push_back(s[7:0]);
        end
      end
      while (bytes.size() < 60) bytes.push_back(8'h00);
      repeat (cut) void'(bytes.pop_back());
    endfunction

    // bytes after the common header
    function int payload_held();
      byte unsigned bytes[$];
      build(bytes);
      return bytes.size() - header_bytes();
    endfunction

    // checks made on the header alone
    function bit fields_ok();
      if (ethertype != 16'hAEFE) return 0;
      if (revision != 4'd1 || concat) return 0;
      if (msg_type != 8'd0 && msg_type != 8'd5) return 0;
      if (msg_type == 8'd5 && size_field() < 20) return 0;
      return 1;
    endfunction

    function bit length_ok();
      return payload_held() >= size_field();
    endfunction
  endclass

  // delay servo on delays relative to the first sample
  class servo_model;
    bit     enabled;
    bit     have_ref;
    longint ref_delay;
    longint estimate;
    longint integral;
    longint trim;
    longint last_delay;
    longint window = 1000;
    int     kp_shift = 4;
    int     ki_shift = 8;
    int     est_shift = 3;
    int     reseed_shift = 3;
    int     samples;
    int     outliers;
    int     reseeds;
    int     run_count;
    longint run_sum;

    function longint shift_down(longint value, int shift);
      return value >>> shift;
    endfunction

    function void limit_trim();
      if (trim > 64'sd8388607) trim = 64'sd8388607;
      if (trim < -64'sd8388607) trim = -64'sd8388607;
    endfunction

    function void clear_run();
      run_count = 0;
      run_sum = 0;
    endfunction

    // Disabling drops the reference, the integral and the run, and the trim returns to zero.
    function void set_enable(bit value);
      enabled = value;
      if (value) return;
      have_ref = 0;
      integral = 0;
      trim = 0;
      clear_run();
    endfunction

    function bit outlier(longint delay);
      return have_ref && (delay - estimate > window || estimate - delay > window);
    endfunction

    function int run_length();
      return 1 << (reseed_shift > 4 ? 4 : reseed_shift);
    endfunction

    // count a rejected sample into the run, and re-seed at its end
    function void reject(longint delay);
      outliers++;
      if (reseed_shift == 0) begin
        clear_run();
        return;
      end
      if (run_count >= run_length()) clear_run();
      run_count++;
      run_sum += delay - estimate;
      if (run_count < run_length()) return;
      estimate += shift_down(run_sum, reseed_shift > 4 ? 4 : reseed_shift);
      ref_delay = estimate;
      trim = -integral;
      limit_trim();
      reseeds++;
      clear_run();
    endfunction

    // returns 1 when accepted
    function bit sample(longint delay);
      longint error;
      if (!enabled) return 0;
      if (!have_ref) begin
        have_ref = 1;
        ref_delay = delay;
        estimate = delay;
        last_delay = delay;
        samples++;
        clear_run();
        return 1;
      end
      if (outlier(delay)) begin
        reject(delay);
        return 0;
      end
      samples++;
      clear_run();
      last_delay = delay;
      estimate += shift_down(delay - estimate, est_shift);
      error = delay - ref_delay;
      integral += shift_down(error, ki_shift);
      trim = -(shift_down(error, kp_shift) + integral);
      limit_trim();
      return 1;
    endfunction
  endclass

  // read time window in basic frames
  typedef struct {
    real lo;
    real hi;
  } window_t;

  // one enable of a context
  class ctx_session;
    int     uid;
    int     ctx;
    int     lane;
    int     eaxc;
    int     base;
    int     msg_len;
    int     slots;
    int     start_seq;
    longint air;
    int     position;
    int     length;
    bit     opt7;
    longint opt_from [$];
    bit     opt_value [$];
    real    t_enable;
    real    t_disable = 1.0e18;
    real    margin = 0.3;

    int     per_msg;
    int     released;
    int     decided;
    int     expected_seq;
    int unsigned committed[int];
    real         commit_time[int];
    int unsigned played[int];
    int          writer[int];

    int     messages;
    int     seq_errors;
    int     overruns;
    int     underruns;
    int     ambiguous;
    string  notes[$];

    function new(int uid, int ctx, int lane, int eaxc, int base, int msg_len, int slots,
                 int start_seq, longint air, int position, int length, bit opt7, real t_enable);
      this.uid = uid;
      this.ctx = ctx;
      this.lane = lane;
      this.eaxc = eaxc;
      this.base = base;
      this.msg_len = msg_len;
      this.slots = slots;
      this.start_seq = start_seq & 16'hFFFF;
      this.air = air;
      this.position = position;
      this.length = length;
      this.opt7 = opt7;
      this.t_enable = t_enable;
      per_msg = 4 * msg_len;
      expected_seq = this.start_seq;
    endfunction

    // slots that may or may not have been read as zero by the disable
    function int underruns_open();
      int open = 0;
      for (int i = decided; i < decided + 8; i++)
        if (first_read(i).lo <= t_disable && !committed.exists(i)) open++;
      return open;
    endfunction

    // which sample of this context a lane value is, searched near sample n
    function string locate(logic [31:0] value, longint n);
      int index;
      for (longint m = n - 64; m <= n + 64; m++) begin
        if (m < 0) continue;
        index = int'(m / per_msg);
        if (played.exists(index) && played[index] != 0 && iq_sample(played[index], int'(m % per_msg)) == value)
          return $sformatf("value is sample %0d of the playout, %0d from here", m, m - n);
        if (committed.exists(index) && iq_sample(committed[index], int'(m % per_msg)) == value)
          return $sformatf("value is sample %0d of the playout, %0d from here", m, m - n);
      end
      return "value not found nearby";
    endfunction

    function void note(string text);
      ambiguous++;
      if (notes.size() < 8) notes.push_back(text);
    endfunction

    // option in force in basic frame f
    function bit opt_at(longint f);
      bit value = opt7;
      foreach (opt_from[i]) if (f >= opt_from[i]) value = opt_value[i];
      return value;
    endfunction

    function void set_option(bit value, longint from_frame);
      opt_from.push_back(from_frame);
      opt_value.push_back(value);
    endfunction

    // time at which playout sample n passes its lane position
    function real t_sample(longint n);
      int p;
      longint f;
      bit o;
      p = position + int'(n % length);
      f = air + n / length;
      o = opt_at(f);
      return real'(f) + (real'(lane_first_iq(o)) + real'(p / 2)) / real'(lane_words(o));
    endfunction

    // time by which v samples have been played
    function real t_played(longint v);
      if (v <= 0) return real'(air) - 1.0;
      return t_sample(v - 1);
    endfunction

    // read window of pool word w of the playout
    function window_t read_window(longint w);
      window_t win;
      win.lo = t_played(4 * w - 12) - margin;
      win.hi = t_played(4 * w - 4) + margin;
      return win;
    endfunction

    // A message plays when committed before lo, and never when committed after hi.
    function window_t first_read(int slot_index);
      window_t win;
      longint first;
      first = longint'(slot_index) * per_msg;
      win.lo = t_played(first - 12) - margin;
      win.hi = t_played(first + 1) + margin;
      return win;
    endfunction

    function window_t last_read(int slot_index);
      return read_window(longint'(slot_index + 1) * msg_len - 1);
    endfunction

    // settle every read decision that lies wholly before t
    function void advance(real t);
      window_t win;
      if (t > t_disable) t = t_disable;
      forever begin
        win = first_read(decided);
        if (committed.exists(decided) && commit_time[decided] < win.lo) begin
          played[decided] = committed[decided];
          decided++;
          continue;
        end
        if (win.hi >= t) break;
        if (committed.exists(decided)) note($sformatf("ctx %0d message %0d committed inside its commit window", ctx, decided));
        played[decided] = 0;
        underruns++;
        decided++;
      end
      forever begin
        win = last_read(released);
        if (win.hi >= t) break;
        committed.delete(released);
        released++;
      end
    endfunction

    function bit in_window(window_t win, real t);
      return t >= win.lo && t <= win.hi;
    endfunction

    // placement at the header, returns the message index or -1 when dropped
    function int place_at(int ref_index, int seq, int port, real t);
      int distance;
      int index;
      distance = (seq - (start_seq + ref_index)) & 16'hFFFF;
      if (distance >= slots) return -1;
      index = ref_index + distance;
      if (committed.exists(index)) return -1;
      if (writer.exists(index) && writer[index] != port) return -1;
      if (distance == 0 && (decided > index || t > first_read(index).lo)) return -1;
      return index;
    endfunction

    function int header(int seq, int port, real t);
      int nominal;
      int index;
      advance(t);
      index = place_at(released, seq, port, t);
      if (in_window(last_read(released), t)) begin
        nominal = place_at(released + 1, seq, port, t);
        if (nominal != index) note($sformatf("ctx %0d seq %0d header inside a release window", ctx, seq));
      end
      if (index >= 0 && decided <= index && in_window(first_read(index), t) && index == released)
        note($sformatf("ctx %0d seq %0d header inside its read window", ctx, seq));
      if (index >= 0) writer[index] = port;
      return index;
    endfunction

    // header of a frame that the block may have ignored
    function void forget(int index);
      if (index >= 0 && writer.exists(index)) writer.delete(index);
    endfunction

    // good or bad end of a message that was matched at its header
    function void finish(int index, int seq, int unsigned seed, bit good, real t);
      bit seq_ok;
      advance(t);
      forget(index);
      if (!good || t >= t_disable) return;
      seq_ok = (seq == expected_seq);
      expected_seq = (seq + 1) & 16'hFFFF;
      if (index < 0) begin
        overruns++;
        return;
      end
      if (in_window(first_read(index), t)) note($sformatf("ctx %0d seq %0d ends inside its commit window", ctx, seq));
      if (decided > index) begin
        overruns++;
        return;
      end
      committed[index] = seed;
      commit_time[index] = t;
      messages++;
      if (!seq_ok) seq_errors++;
    endfunction

    // expected sample at lane position p of basic frame f
    function void expect_sample(longint f, int p, real t, output logic [31:0] value,
                                output bit dont_care, output bit from_message);
      longint n;
      int index;
      value = 32'h0;
      dont_care = 0;
      from_message = 0;
      if (real'(f) >= t_disable - 1.0 && real'(f) <= t_disable + 1.0) begin
        dont_care = 1;
        return;
      end
      if (real'(f) > t_disable || f < air) return;
      advance(t);
      n = (f - air) * length + (p - position);
      index = int'(n / per_msg);

      // A message not committed by the time its sample is on the lane can no longer play.
      if (!played.exists(index)) begin
        if (committed.exists(index)) begin
          dont_care = 1;
          note($sformatf("ctx %0d message %0d seen before its read was settled", ctx, index));
        end
        return;
      end
      if (played[index] != 0) begin
        value = iq_sample(played[index], int'(n % per_msg));
        from_message = 1;
      end
    endfunction

    // CTX_STATE phase, -1 when too close to a change
    function int phase_at(real t);
      if (t >= t_disable) return 0;
      if (t < real'(air) - 1.0 - margin) return 1;
      if (t > real'(air) - 1.0 + margin && t < real'(air) - margin) return 2;
      if (t > real'(air) + margin) return 3;
      return -1;
    endfunction

    // reference sequence ID at t, -1 when a release is close
    function int reference_at(real t);
      advance(t);
      if (in_window(last_read(released), t)) return -1;
      return (start_seq + released) & 16'hFFFF;
    endfunction
  endclass

  // what the core made of a frame's header
  class rx_handle;
    ctx_session session;
    int         index = -1;
    bit         placed;
    bit         size_bad;
  endclass

  // the block as seen at its ports and registers
  class iwf_model;
    int contexts;
    int next_uid = 1;
    ctx_session current[int];
    ctx_session sessions[$];
    ctx_session lane_map[2][$];
    servo_model servo = new();

    int rx_frames[2];
    int rx_bad[2];
    int rx_dropped[2];
    int rx_overflow[2];
    int rx_unknown[2];

    function new(int contexts);
      this.contexts = contexts;
    endfunction

    function ctx_session enable(int ctx, int lane, int eaxc, int base, int msg_len, int slots,
                                int start_seq, longint air, int position, int length, bit opt7, real t);
      ctx_session s;
      if (current.exists(ctx) && current[ctx].t_disable > t) current[ctx].t_disable = t;
      s = new(next_uid, ctx, lane, eaxc, base, msg_len, slots, start_seq, air, position, length, opt7, t);
      next_uid++;
      current[ctx] = s;
      sessions.push_back(s);
      rebuild_map();
      return s;
    endfunction

    function void disable_ctx(int ctx, real t);
      if (current.exists(ctx)) begin
        current[ctx].advance(t);
        if (current[ctx].t_disable > t) current[ctx].t_disable = t;
      end
    endfunction

    // sessions by lane, lower context first
    function void rebuild_map();
      for (int l = 0; l < 2; l++) begin
        lane_map[l].delete();
        foreach (sessions[i]) if (sessions[i].lane == l) lane_map[l].push_back(sessions[i]);
        lane_map[l].sort() with (item.ctx * 1000000 + item.uid);
      end
    endfunction

    // option of a lane from basic frame from_frame on
    function void set_option(int lane, bit opt7, longint from_frame);
      foreach (sessions[i]) if (sessions[i].lane == lane) sessions[i].set_option(opt7, from_frame);
    endfunction

    function ctx_session match(int eaxc, real t);
      foreach (current[c])
        if (current[c].eaxc == eaxc && current[c].t_enable <= t && current[c].t_disable > t) return current[c];
      return null;
    endfunction

    // reset of the core clears every context and counter
    function void core_reset(real t);
      foreach (current[c]) disable_ctx(c, t);
      for (int p = 0; p < 2; p++) begin
        rx_frames[p] = 0;
        rx_bad[p] = 0;
        rx_dropped[p] = 0;
        rx_overflow[p] = 0;
        rx_unknown[p] = 0;
      end
      servo = new();
    endfunction

    // frame start as the core sees its header
    function rx_handle rx_start(int port, eth_frame f, real t);
      rx_handle h = new();
      if (!f.fields_ok() || f.msg_type != 8'd0) return h;
      h.session = match(f.pc_id, t);
      if (h.session == null) return h;
      if (f.size_field() != 4 + 16 * h.session.msg_len) begin
        h.size_bad = 1;
        return h;
      end
      h.index = h.session.header(f.seq_id, port, t);
      h.placed = 1;
      return h;
    endfunction

    // frame end, counted in RX_FRAMES when both sides were out of reset
    function frame_class_e rx_end(int port, eth_frame f, rx_handle h, real t, bit counted = 1);
      bit good;
      if (counted) rx_frames[port]++;
      good = !f.err && f.fields_ok() && f.length_ok() && !h.size_bad;
      if (h.placed) h.session.finish(h.index, f.seq_id, f.seed, good, t);
      if (f.err) begin
        rx_bad[port]++;
        return FR_BAD;
      end
      if (!good) begin
        rx_dropped[port]++;
        return FR_DROPPED;
      end
      if (f.msg_type == 8'd5) return FR_DM;
      if (h.session == null) begin
        rx_unknown[port]++;
        return FR_UNKNOWN;
      end
      return FR_IQ;
    endfunction

    // every context's settled outcomes up to t
    function void advance(real t);
      foreach (sessions[i]) sessions[i].advance(t);
    endfunction

    function int ambiguous_count();
      int total = 0;
      foreach (sessions[i]) total += sessions[i].ambiguous;
      return total;
    endfunction

    // which context and message a lane sample belongs to
    function string describe(int l, longint f, int p);
      foreach (lane_map[l][i]) begin
        ctx_session s = lane_map[l][i];
        longint n;
        if (p < s.position || p >= s.position + s.length || f < s.air || real'(f) > s.t_disable) continue;
        n = (f - s.air) * s.length + (p - s.position);
        return $sformatf("context %0d SEQ_ID %0d sample %0d, playout sample %0d, disabled at %0.2f",
                         s.ctx, (s.start_seq + n / s.per_msg) & 16'hFFFF, n % s.per_msg, n, s.t_disable);
      end
      return "no context";
    endfunction

    function string locate(int l, longint f, int p, logic [31:0] value);
      foreach (lane_map[l][i]) begin
        ctx_session s = lane_map[l][i];
        if (p < s.position || p >= s.position + s.length || f < s.air) continue;
        return s.locate(value, (f - s.air) * s.length + (p - s.position));
      end
      return "";
    endfunction

    // expected 32-bit sample at position p of lane l in frame f
    function void expect_sample(int l, longint f, int p, real t, output logic [31:0] value,
                                output bit dont_care, output bit from_message);
      value = 32'h0;
      dont_care = 0;
      from_message = 0;
      foreach (lane_map[l][i]) begin
        ctx_session s = lane_map[l][i];
        if (p < s.position || p >= s.position + s.length) continue;
        if (real'(f) > s.t_disable + 1.0 || real'(f) < s.t_enable - 1.0) continue;
        if (real'(f) < s.t_enable + 1.0 && f >= s.air) begin
          dont_care = 1;
          return;
        end
        s.expect_sample(f, p, t, value, dont_care, from_message);
        if (dont_care || from_message || f >= s.air && real'(f) <= s.t_disable) return;
      end
    endfunction
  endclass

endpackage
