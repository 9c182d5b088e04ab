// ============================================================================
// tru_model.sv: transaction-level reference model of the hub
// ============================================================================

package tru_model;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam int REG_ID           = 'h0000;
  localparam int REG_HUB_ID       = 'h0001;
  localparam int REG_PWR_CTRL     = 'h0002;
  localparam int REG_PWR_STATUS   = 'h0003;
  localparam int REG_CAP_CTRL     = 'h0004;
  localparam int REG_CAP_STATUS   = 'h0005;
  localparam int REG_ARM_LO       = 'h0006;
  localparam int REG_ARM_HI       = 'h0007;
  localparam int REG_LINK_CTRL    = 'h0008;
  localparam int REG_LINK_DELAY   = 'h0009;
  localparam int REG_REEPOCH      = 'h000A;
  localparam int REG_EPOCH        = 'h000B;
  localparam int REG_TS_LO        = 'h000C;
  localparam int REG_TS_HI        = 'h000D;
  localparam int REG_LINK_ERR     = 'h000E;
  localparam int REG_LINK_RETURNS = 'h000F;
  localparam int REG_BIST_STATUS  = 'h0010;
  localparam int REG_RING_STATUS  = 'h0011;
  localparam int REG_SLICE_STATUS = 'h0040;
  localparam int REG_MASTER       = 'h0100;

  localparam int ID_VALUE = 32'h5452_5502;

  // slice status words, at REG_SLICE_STATUS + 16 s
  localparam int SST_STATE      = 0;
  localparam int SST_WPTR       = 1;
  localparam int SST_MARK_PTR   = 2;
  localparam int SST_MARK_STAMP = 3;
  localparam int SST_MARK_TIME  = 5;

  // slice configuration words, at REG_MASTER + 64 s
  localparam int NUM_TRIGGERS = 3;
  localparam int CFG_WORDS    = 8 * NUM_TRIGGERS;
  localparam int CFG_ENABLES  = 'h20;
  localparam int CFG_POST     = 'h21;

  // capture and power states
  localparam int ST_IDLE    = 0;
  localparam int ST_CAPTURE = 1;
  localparam int ST_ARMED   = 2;
  localparam int ST_FROZEN  = 3;

  localparam int PWR_OFF    = 0;
  localparam int PWR_WAIT   = 1;
  localparam int PWR_RESET  = 2;
  localparam int PWR_RELOAD = 3;
  localparam int PWR_SETTLE = 4;
  localparam int PWR_ON     = 5;
  localparam int PWR_DOWN   = 6;

  // CAP_CTRL bits
  localparam int CAP_RUN   = 1;
  localparam int CAP_REARM = 2;
  localparam int CAP_DRAIN = 4;
  localparam int CAP_BIST  = 8;

  function automatic int master_addr(int slice, int word);
    return REG_MASTER + 64 * slice + word;
  endfunction

  function automatic int status_addr(int slice, int word);
    return REG_SLICE_STATUS + 16 * slice + word;
  endfunction

  // Read-write registers and their reset values
  function automatic bit rw_register(int addr, output int unsigned reset_value, output int unsigned writable);
    reset_value = 0;
    writable = 0;
    case (addr)
      REG_HUB_ID:     writable = 'hF;
      REG_PWR_CTRL:   writable = 'h1;
      REG_CAP_CTRL:   writable = 'h1;
      REG_LINK_CTRL:  begin writable = 'h7; reset_value = 2; end
      REG_LINK_DELAY: writable = 'hFFFF;
      default:        return 0;
    endcase
    return 1;
  endfunction

  // ==========================================================================
  // Link counters
  // ==========================================================================

  // Fields of LINK_ERR and LINK_RETURNS, which clear on a write with any bit
  // of the field set and keep their value on a write of zeros
  localparam int LINK_CRC      = 0;
  localparam int LINK_FRAMING  = 1;
  localparam int LINK_DROPS    = 2;
  localparam int LINK_OVERFLOW = 3;
  localparam int LINK_RETURNED = 4;
  localparam int LINK_FIELDS   = 5;

  function automatic int field_register(int field);
    return field == LINK_RETURNED ? REG_LINK_RETURNS : REG_LINK_ERR;
  endfunction

  function automatic int field_low(int field);
    case (field)
      LINK_FRAMING:  return 8;
      LINK_DROPS:    return 16;
      LINK_OVERFLOW: return 24;
      default:       return 0;
    endcase
  endfunction

  function automatic int field_width(int field);
    case (field)
      LINK_OVERFLOW: return 1;
      LINK_RETURNED: return 16;
      default:       return 8;
    endcase
  endfunction

  function automatic int unsigned field_mask(int field);
    return ((64'd1 << field_width(field)) - 1) << field_low(field);
  endfunction

  function automatic string field_name(int field);
    case (field)
      LINK_CRC:      return "CRC errors";
      LINK_FRAMING:  return "framing errors";
      LINK_DROPS:    return "transmit drops";
      LINK_OVERFLOW: return "receive overflow";
      default:       return "own messages returned";
    endcase
  endfunction

  // Write-one-to-clear registers and the bits that clear something
  function automatic bit rw1c_register(int addr, output int unsigned clearing);
    clearing = 0;
    for (int field = 0; field < LINK_FIELDS; field++)
      if (field_register(field) == addr)
        clearing |= field_mask(field);
    return clearing != 0;
  endfunction

  class link_counters;
    int unsigned count [LINK_FIELDS];

    function new();
      reset();
    endfunction

    function void reset();
      foreach (count[field])
        count[field] = 0;
    endfunction

    // Counters saturate, and the overflow flag is a one-bit count
    function void add(int field);
      if (count[field] < (64'd1 << field_width(field)) - 1)
        count[field]++;
    endfunction

    function void write(int addr, int unsigned data);
      for (int field = 0; field < LINK_FIELDS; field++)
        if (field_register(field) == addr && (data & field_mask(field)) != 0)
          count[field] = 0;
    endfunction

    function int unsigned value(int addr);
      int unsigned result;
      result = 0;
      for (int field = 0; field < LINK_FIELDS; field++)
        if (field_register(field) == addr)
          result |= count[field] << field_low(field);
      return result;
    endfunction
  endclass

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // The bench draws from its own generator, so that both simulators see the
  // same stimulus for one seed.
  class rng;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[47:16];
    endfunction

    function int unsigned below(int unsigned limit);
      return next() % limit;
    endfunction

    function bit chance(int unsigned permille);
      return below(1000) < permille;
    endfunction
  endclass

  // ==========================================================================
  // Trigger link messages
  // ==========================================================================

  localparam int MSG_TRIGGER = 0;
  localparam int MSG_REEPOCH = 1;

  function automatic logic [7:0] crc8(logic [55:0] body);
    logic [7:0] crc;
    crc = 8'h00;
    for (int i = 55; i >= 0; i--) begin
      logic feedback;
      feedback = crc[7] ^ body[i];
      crc = {crc[6:0], 1'b0};
      if (feedback)
        crc = crc ^ 8'h07;
    end
    return crc;
  endfunction

  function automatic logic [63:0] link_message(int kind, int epoch, int source, longint unsigned stamp);
    logic [55:0] body;
    body = {kind[1:0], epoch[1:0], source[3:0], stamp[47:0]};
    return {body, crc8(body)};
  endfunction

  function automatic int msg_kind(logic [63:0] message);
    return message[63:62];
  endfunction

  function automatic int msg_epoch(logic [63:0] message);
    return message[61:60];
  endfunction

  function automatic int msg_source(logic [63:0] message);
    return message[59:56];
  endfunction

  function automatic longint unsigned msg_stamp(logic [63:0] message);
    return message[55:8];
  endfunction

  function automatic bit msg_crc_good(logic [63:0] message);
    return crc8(message[63:8]) == message[7:0];
  endfunction

  function automatic string msg_text(logic [63:0] message);
    return $sformatf("type %0d epoch %0d source %0d stamp 0x%012h crc 0x%02h%s",
                     msg_kind(message), msg_epoch(message), msg_source(message),
                     msg_stamp(message), message[7:0],
                     msg_crc_good(message) ? "" : " (bad)");
  endfunction

  // ==========================================================================
  // Arming and the source of the armed stamp
  // ==========================================================================

  localparam longint STAMP_MASK = 64'hFFFF_FFFF_FFFF;

  // ARM_HI as read: stamp bits 47:32, source hub in 19:16, local flag in 20
  function automatic int unsigned arm_high(longint stamp, int source, bit local_flag);
    return {11'd0, local_flag, source[3:0], stamp[47:32]};
  endfunction

  // A register read executed at the edge of a change returns the value
  // before it
  function automatic int unsigned read_at_edge(longint read_edge, longint change_edge, int unsigned old_value,
                                               int unsigned new_value);
    return read_edge <= change_edge ? old_value : new_value;
  endfunction

  // A local arm takes HUB_ID as it was before the arm's edge
  function automatic int arm_hub_id(longint write_edge, longint arm_edge, int old_id, int new_id);
    return write_edge >= arm_edge ? old_id : new_id;
  endfunction

  // The hub's armed stamp with its source, and the held stamp of the next
  // epoch with its own. The bench calls it only while the hub can arm.
  class arm_model;
    int     epoch;
    longint offset;
    bit     have_offset;
    bit     armed;
    longint stamp;
    int     source;
    bit     local_flag;
    bit     held;
    longint held_stamp;
    int     held_source;

    function new();
      epoch = 0;
      offset = 0;
      have_offset = 0;
      clear();
    endfunction

    // CAP_CTRL.rearm and power-down
    function void clear();
      armed = 0;
      stamp = 0;
      source = 0;
      local_flag = 0;
      held = 0;
      held_stamp = 0;
      held_source = 0;
    endfunction

    function bit arm(longint candidate, int candidate_source, bit from_local);
      if (armed && candidate >= stamp)
        return 0;
      armed = 1;
      stamp = candidate;
      source = candidate_source;
      local_flag = from_local;
      return 1;
    endfunction

    // A received trigger of this or the previous epoch is a candidate
    function bit candidate_of(int message_epoch, longint message_stamp, output longint candidate);
      candidate = message_stamp;
      if (message_epoch == epoch)
        return 1;
      candidate = (message_stamp + offset) & STAMP_MASK;
      return message_epoch == ((epoch + 3) & 3) && have_offset;
    endfunction

    // A local trigger that arms the hub also originates a message
    function bit local_trigger(longint trigger_stamp, int hub_id);
      return arm(trigger_stamp, hub_id, 1);
    endfunction

    // A received trigger from another hub
    function void received(int message_epoch, int message_source, longint message_stamp);
      longint candidate;
      if (message_epoch == ((epoch + 1) & 3)) begin
        if (!held || message_stamp < held_stamp) begin
          held = 1;
          held_stamp = message_stamp;
          held_source = message_source;
        end
      end else if (candidate_of(message_epoch, message_stamp, candidate)) begin
        void'(arm(candidate, message_source, 0));
      end
    endfunction

    // A local and a received candidate in one cycle: the earlier stamp wins
    // and an equal pair counts as received.
    function bit both(longint trigger_stamp, int hub_id, int message_epoch, int message_source,
                      longint message_stamp);
      longint candidate;
      if (!candidate_of(message_epoch, message_stamp, candidate) || trigger_stamp < candidate)
        return local_trigger(trigger_stamp, hub_id);
      void'(arm(candidate, message_source, 0));
      return 0;
    endfunction

    // An applied re-epoch converts the armed stamp and keeps its source. The
    // held stamp is released if the new epoch is its own, and is dropped
    // either way.
    function bit advance(int new_epoch, longint new_offset);
      bit released;
      released = held && new_epoch == ((epoch + 1) & 3);
      if (armed)
        stamp = (stamp + new_offset) & STAMP_MASK;
      offset = new_offset;
      have_offset = 1;
      epoch = new_epoch & 3;
      held = 0;
      return released;
    endfunction

    function void reepoch(int new_epoch, longint new_offset);
      if (advance(new_epoch, new_offset))
        void'(arm(held_stamp, held_source, 0));
    endfunction

    // A re-epoch whose released held stamp meets a local trigger. The local
    // stamp is given in the new time base, and order places the local
    // candidate before the release (negative), in its cycle (0) or after it.
    // In one cycle the earlier stamp wins and an equal pair keeps the held
    // stamp. Returns whether the local trigger armed the hub.
    function bit release_meets_local(int new_epoch, longint new_offset, longint local_stamp, int hub_id,
                                     int order);
      bit released;
      bit local_armed;
      if (order < 0) begin
        local_armed = local_trigger((local_stamp - new_offset) & STAMP_MASK, hub_id);
        reepoch(new_epoch, new_offset);
        return local_armed;
      end
      released = advance(new_epoch, new_offset);
      if (order > 0) begin
        if (released)
          void'(arm(held_stamp, held_source, 0));
        return local_trigger(local_stamp, hub_id);
      end
      if (released && held_stamp <= local_stamp) begin
        void'(arm(held_stamp, held_source, 0));
        return 0;
      end
      return local_trigger(local_stamp, hub_id);
    endfunction

    function int unsigned arm_lo();
      return stamp[31:0];
    endfunction

    function int unsigned arm_hi();
      return armed ? arm_high(stamp, source, local_flag) : 0;
    endfunction
  endclass

  // ==========================================================================
  // Register ring frames
  // ==========================================================================

  localparam int OP_NONE  = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_READ  = 2;
  localparam int OP_RSVD  = 3;

  function automatic logic [63:0] ring_frame(int op, bit done, bit error, int hop,
                                             int addr, int unsigned data, int tag);
    return {op[1:0], done, error, hop[3:0], addr[15:0], data[31:0], tag[7:0]};
  endfunction

  function automatic int frame_op(logic [63:0] frame);
    return frame[63:62];
  endfunction

  function automatic bit frame_done(logic [63:0] frame);
    return frame[61];
  endfunction

  function automatic bit frame_error(logic [63:0] frame);
    return frame[60];
  endfunction

  function automatic int frame_hop(logic [63:0] frame);
    return frame[59:56];
  endfunction

  function automatic int frame_addr(logic [63:0] frame);
    return frame[55:40];
  endfunction

  function automatic int unsigned frame_data(logic [63:0] frame);
    return frame[39:8];
  endfunction

  function automatic int frame_tag(logic [63:0] frame);
    return frame[7:0];
  endfunction

  // Frame as the node sends it on, from the frame it received
  function automatic logic [63:0] ring_expected(logic [63:0] frame, bit mapped, int unsigned read_value);
    logic [63:0] result;
    result = frame;
    if ((frame_op(frame) == OP_WRITE || frame_op(frame) == OP_READ) && !frame_done(frame)) begin
      if (frame_hop(frame) == 0) begin
        result[61] = 1'b1;
        if (!mapped)
          result[60] = 1'b1;
        else if (frame_op(frame) == OP_READ)
          result[39:8] = read_value;
      end else begin
        result[59:56] = frame_hop(frame) - 1;
      end
    end
    return result;
  endfunction

  // ==========================================================================
  // Hub time
  // ==========================================================================

  // The bench counts core edges from the start of simulation. Within one
  // segment (between re-epochs) the hub time is that count plus an offset,
  // which the bench calibrates from a stamp or record time it observes.
  class hub_clock;
    longint offset[$];
    int     epoch[$];
    bit     known[$];

    function new();
      void'(add_segment(0));
    endfunction

    function int add_segment(int new_epoch);
      offset.push_back(0);
      epoch.push_back(new_epoch & 3);
      known.push_back(0);
      return offset.size() - 1;
    endfunction

    function int current();
      return offset.size() - 1;
    endfunction

    function void calibrate(int segment, longint hub_time, longint cycle);
      offset[segment] = hub_time - cycle;
      known[segment] = 1;
    endfunction

    function longint hub(longint cycle, int segment);
      return cycle + offset[segment];
    endfunction

    function longint edge_of(longint hub_time, int segment);
      return hub_time - offset[segment];
    endfunction
  endclass

  // ==========================================================================
  // Upload records
  // ==========================================================================

  typedef struct {
    longint       time_stamp;
    int           epoch;
    int           slice;
    logic [15:0]  mask;
    logic [127:0] word;
  } record_t;

  function automatic int popcount16(logic [15:0] value);
    int count;
    count = 0;
    for (int g = 0; g < 16; g++)
      count += value[g];
    return count;
  endfunction

  function automatic string record_text(record_t record);
    return $sformatf("slice %0d epoch %0d time %0d mask 0x%04h", record.slice, record.epoch,
                     record.time_stamp, record.mask);
  endfunction

  // Beats of one record: header, then mask and changed groups packed from byte 0
  function automatic void record_beats(record_t record, ref logic [63:0] beats[$], ref int owner[$], input int index);
    logic [7:0] stream[$];
    logic [63:0] beat;
    beat = 0;
    beat[47:0] = record.time_stamp[47:0];
    beat[61:60] = record.epoch[1:0];
    beat[63:62] = record.slice[1:0];
    beats.push_back(beat);
    owner.push_back(index);
    stream.push_back(record.mask[7:0]);
    stream.push_back(record.mask[15:8]);
    for (int g = 0; g < 16; g++)
      if (record.mask[g])
        stream.push_back(record.word[8*g +: 8]);
    for (int base = 0; base < stream.size(); base += 8) begin
      beat = 0;
      for (int b = 0; b < 8; b++)
        if (base + b < stream.size())
          beat[8*b +: 8] = stream[base + b];
      beats.push_back(beat);
      owner.push_back(index);
    end
  endfunction

  function automatic logic [63:0] trailer_beat(int records, bit abort);
    logic [63:0] beat;
    beat = 0;
    beat[0] = abort;
    beat[31:8] = records[23:0];
    return beat;
  endfunction

  // ==========================================================================
  // Capture slice
  // ==========================================================================

  localparam int LINES      = 512;
  localparam int LINE_BYTES = 24;
  localparam int KEY_LINES  = 32;
  localparam longint QUIET  = 65535;

  typedef struct {
    longint       cycle;
    logic [127:0] word;
    int           segment;
    bit           start;
  } probe_t;

  class slice_model;
    int     id;
    probe_t log[$];
    longint cut_edge;
    bit     cut_set;

    // buffer image
    logic [255:0] lines[LINES];
    longint       line_number[LINES];
    int           wptr;
    bit           wrap;
    longint       lines_written;
    int           records_written;

    // record times the packer used, by absolute line and byte offset
    longint true_time[longint];

    // packer state
    logic [7:0] open_bytes[$];
    bit         open_start;
    int         open_offset;
    longint     open_time;
    bit         open_key;
    int         open_epoch;

    // partial line and last record time when the words ran out
    bit         tail_open;
    longint     tail_time;

    function new(int slice_id);
      id = slice_id;
      clear();
    endfunction

    // Capture restarts with an empty buffer
    function void clear();
      log.delete();
      cut_set = 0;
      cut_edge = 0;
    endfunction

    function void add_word(longint cycle, logic [127:0] word, int segment, bit start);
      probe_t entry;
      entry.cycle = cycle;
      entry.word = word;
      entry.segment = segment;
      entry.start = start;
      log.push_back(entry);
    endfunction

    // Last edge whose word is recorded before the buffer freezes
    function void cut(longint cycle);
      cut_edge = cycle;
      cut_set = 1;
    endfunction

    function void write_line();
      logic [255:0] line;
      line = 0;
      if (open_bytes.size() == 0)
        return;
      if (open_start) begin
        line[47:0] = open_time[47:0];
        line[52:48] = open_offset[4:0];
        line[53] = 1'b1;
        line[54] = open_key;
      end
      line[59:55] = open_bytes.size();
      line[61:60] = open_epoch[1:0];
      for (int i = 0; i < open_bytes.size(); i++)
        line[64 + 8*i +: 8] = open_bytes[i];
      lines[wptr] = line;
      line_number[wptr] = lines_written;
      lines_written++;
      wptr = (wptr + 1) % LINES;
      if (wptr == 0)
        wrap = 1;
      open_bytes.delete();
      open_start = 0;
      open_offset = 0;
      open_time = 0;
      open_key = 0;
    endfunction

    function void append_record(logic [15:0] mask, logic [15:0] delta, logic [127:0] word,
                                longint time_stamp, int epoch, bit key, ref longint last_key_line);
      logic [7:0] bytes[$];
      bytes.push_back(mask[7:0]);
      bytes.push_back(mask[15:8]);
      bytes.push_back(delta[7:0]);
      bytes.push_back(delta[15:8]);
      for (int g = 0; g < 16; g++)
        if (mask[g])
          bytes.push_back(word[8*g +: 8]);
      if (open_bytes.size() == 0)
        open_epoch = epoch;
      if (!open_start) begin
        open_start = 1;
        open_offset = open_bytes.size();
        open_time = time_stamp;
      end
      if (key) begin
        open_key = 1;
        last_key_line = lines_written;
      end
      true_time[lines_written * 32 + open_bytes.size()] = time_stamp;
      records_written++;
      foreach (bytes[i]) begin
        if (open_bytes.size() == 0)
          open_epoch = epoch;
        open_bytes.push_back(bytes[i]);
        if (open_bytes.size() == LINE_BYTES)
          write_line();
      end
    endfunction

    // Pack the logged words into lines as the slice writes them
    function void build(hub_clock clock);
      logic [127:0] previous;
      bit           have_previous;
      longint       previous_time;
      bit           have_record;
      bit           need_key;
      longint       last_key_line;
      for (int i = 0; i < LINES; i++) begin
        lines[i] = 0;
        line_number[i] = -1;
      end
      true_time.delete();
      wptr = 0;
      wrap = 0;
      lines_written = 0;
      records_written = 0;
      open_bytes.delete();
      open_start = 0;
      open_key = 0;
      open_offset = 0;
      open_time = 0;
      have_previous = 0;
      have_record = 0;
      need_key = 1;
      last_key_line = 0;
      previous = 0;
      previous_time = 0;
      foreach (log[i]) begin
        longint       time_stamp;
        int           epoch;
        logic [15:0]  mask;
        logic [15:0]  delta;
        bit           key;
        if (cut_set && log[i].cycle > cut_edge)
          break;
        time_stamp = clock.hub(log[i].cycle, log[i].segment);
        epoch = clock.epoch[log[i].segment];

        // restart
        if (log[i].start) begin
          write_line();
          need_key = 1;
          have_record = 0;
        end

        // quiet flush
        if (have_record && time_stamp - previous_time >= QUIET)
          write_line();

        // change mask
        mask = 0;
        for (int g = 0; g < 16; g++)
          mask[g] = !have_previous || (log[i].word[8*g +: 8] != previous[8*g +: 8]);
        previous = log[i].word;
        have_previous = 1;
        key = need_key || (mask != 0 && lines_written - last_key_line >= KEY_LINES);
        if (!key && mask == 0)
          continue;
        if (key)
          mask = 16'hFFFF;

        // delta; a saturated record opens a new line
        if (!have_record || time_stamp - previous_time >= QUIET)
          delta = 16'hFFFF;
        else
          delta = time_stamp - previous_time;
        if (delta == 16'hFFFF)
          write_line();
        append_record(mask, delta, log[i].word, time_stamp, epoch, key, last_key_line);
        previous_time = time_stamp;
        have_record = 1;
        need_key = 0;
      end
      tail_open = open_bytes.size() != 0;
      tail_time = previous_time;
      write_line();
    endfunction

    // Lines written by records of words up to an edge, counted from the start
    function longint lines_by_edge(hub_clock clock, longint cycle);
      longint saved_cut;
      bit saved_set;
      longint count;
      saved_cut = cut_edge;
      saved_set = cut_set;
      cut_edge = cycle;
      cut_set = 1;
      build(clock);
      count = lines_written;
      cut_edge = saved_cut;
      cut_set = saved_set;
      return count;
    endfunction

    // Lines written by an edge after the last word, with the partial line
    // still open until the quiet gap has passed
    function longint lines_open_by_edge(hub_clock clock, longint cycle, int segment);
      longint count;
      count = lines_by_edge(clock, cycle);
      if (tail_open && clock.hub(cycle, segment) - tail_time < QUIET)
        count--;
      return count;
    endfunction

    // Records of the frozen buffer, parsed as the merger parses them
    function int parse(ref record_t records[$], output string problem);
      int           count;
      int           first;
      logic [7:0]   stream[$];
      int           line_of[$];
      int           base[LINES];
      int           position;
      longint       time_stamp;
      bit           have_time;
      problem = "";
      count = wrap ? LINES : wptr;
      first = wrap ? wptr : 0;
      for (int i = 0; i < count; i++) begin
        logic [255:0] line;
        line = lines[(first + i) % LINES];
        base[i] = stream.size();
        for (int b = 0; b < line[59:55]; b++) begin
          stream.push_back(line[64 + 8*b +: 8]);
          line_of.push_back(i);
        end
      end

      // first line with a record start
      position = -1;
      for (int i = 0; i < count; i++) begin
        logic [255:0] line;
        line = lines[(first + i) % LINES];
        if (line[53]) begin
          position = base[i] + line[52:48];
          break;
        end
      end
      if (position < 0)
        return 0;

      have_time = 0;
      time_stamp = 0;
      while (position + 4 <= stream.size()) begin
        logic [15:0]  mask;
        logic [15:0]  delta;
        int           groups;
        int           line_index;
        logic [255:0] line;
        record_t      record;
        longint       key;
        mask = {stream[position + 1], stream[position]};
        delta = {stream[position + 3], stream[position + 2]};
        groups = popcount16(mask);
        if (position + 4 + groups > stream.size())
          break;
        line_index = line_of[position];
        line = lines[(first + line_index) % LINES];
        if (line[53] && position == base[line_index] + line[52:48])
          time_stamp = line[47:0];
        else if (have_time)
          time_stamp = time_stamp + delta;
        else
          problem = "first record without a header time";
        have_time = 1;
        key = line_number[(first + line_index) % LINES] * 32 + (position - base[line_index]);
        if (!true_time.exists(key))
          problem = $sformatf("no record starts at line %0d byte %0d", line_number[(first + line_index) % LINES],
                              position - base[line_index]);
        else if (true_time[key] != time_stamp)
          problem = $sformatf("parsed time %0d differs from packed time %0d", time_stamp, true_time[key]);
        record.time_stamp = time_stamp;
        record.epoch = line[61:60];
        record.slice = id;
        record.mask = mask;
        record.word = 0;
        position += 4;
        for (int g = 0; g < 16; g++)
          if (mask[g]) begin
            record.word[8*g +: 8] = stream[position];
            position++;
          end
        records.push_back(record);
      end
      return 1;
    endfunction
  endclass

  // ==========================================================================
  // Readout merger
  // ==========================================================================

  // Merge the frozen slices' records by epoch age, then time, then slice
  function automatic void merge(ref record_t per_slice[4][$], input int hub_epoch, ref record_t merged[$]);
    int head[4];
    for (int s = 0; s < 4; s++)
      head[s] = 0;
    forever begin
      int     best;
      int     best_age;
      longint best_time;
      best = -1;
      best_age = 0;
      best_time = 0;
      for (int s = 0; s < 4; s++)
        if (head[s] < per_slice[s].size()) begin
          int     age;
          longint time_stamp;
          age = (hub_epoch - per_slice[s][head[s]].epoch) & 3;
          time_stamp = per_slice[s][head[s]].time_stamp;
          if (best < 0 || age > best_age || (age == best_age && time_stamp < best_time)) begin
            best = s;
            best_age = age;
            best_time = time_stamp;
          end
        end
      if (best < 0)
        break;
      merged.push_back(per_slice[best][head[best]]);
      head[best]++;
    end
  endfunction

  // Beats of a whole upload packet
  function automatic void packet_beats(ref record_t records[$], input bit abort,
                                       ref logic [63:0] beats[$], ref int owner[$]);
    foreach (records[i])
      record_beats(records[i], beats, owner, i);
    beats.push_back(trailer_beat(records.size(), abort));
    owner.push_back(-1);
  endfunction

endpackage
