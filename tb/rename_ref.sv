// Rename unit reference model
package rename_ref;

  localparam int NUM_TAGS = 128;
  localparam int ARCH_REGS = 32;
  localparam int BANKS = 4;
  localparam int BANK_REGS = 32;
  localparam int RESET_FREE = 24;
  localparam int RESET_DEPTH = 4;
  localparam int MIN_DEPTH = 4;
  localparam int MAX_DEPTH = 16;
  localparam int RELEASE_WIDTH = 4;
  localparam int RECOVERY_CYCLES = 4;
  localparam int MAX_CYCLES = 32768;

  // The written depth reaches the clk domain at an edge that the interface
  // leaves open by a few cycles, so every lag up to this one is accepted.
  localparam int DEPTH_LAG = 5;

  typedef enum int {TAG_FREE, TAG_RENAMED, TAG_COMMITTED, TAG_RELEASING} tag_state_e;
  typedef enum int {REG_FREE, REG_HELD, REG_COMMITTED, REG_RELEASING} reg_state_e;
  typedef enum int {ENTRY_NONE, ENTRY_VALID, ENTRY_STALE} entry_state_e;
  typedef enum int {READ_OP, READ_RESET_TAG, READ_NO_ENTRY} read_kind_e;

  typedef enum int {
    EV_RENAMED, EV_DECODED, EV_GRANTS, EV_REFUSALS, EV_READS,
    EV_REPLAYS, EV_RETIRED, EV_FLUSHES, EV_ERRORS
  } event_e;
  localparam int EVENTS = 9;

  typedef class micro_op;

  typedef struct {
    int tag;
    int reg_id;
    int push_cycle;
  } release_t;

  typedef struct {
    int value;
    int cycle;
  } depth_change_t;

  function automatic int reg_of(int bank, int index);
    return bank * BANK_REGS + index;
  endfunction

  function automatic int reset_reg(int arch);
    return reg_of(arch % BANKS, arch / BANKS);
  endfunction

  // Decoded group as presented on dec_
  class decode_group;
    int id;
    bit uop_valid[4];
    int src[4][2];
    bit src_valid[4][2];
    int dst[4];
    bit dst_valid[4];
    bit last[4];
    int accept_cycle;

    function bit empty();
      foreach (uop_valid[slot])
        if (uop_valid[slot])
          return 1'b0;
      return 1'b1;
    endfunction

    function int count();
      int n = 0;
      foreach (uop_valid[slot])
        if (uop_valid[slot])
          n++;
      return n;
    endfunction
  endclass

  // Renamed micro-op as the execution side sees it
  class micro_op;
    int slot;
    bit last;
    bit has_dst;
    int dst;
    int tag;
    int seq;
    bit src_valid[2];
    int src[2];
    int src_tag[2];
    micro_op src_op[2];
    bit operand_ok[2];
    bit [63:0] value;
    bit granted;
    int reg_id;
    int grant_cycle;
    int rename_cycle;
    bit at_port;
    bit refused;
    bit retired;
    bit discarded;
    // Place from which it commits, -1 when it has none
    int place = -1;
    // Left out of writeback, to be discarded by a flush
    bit parked;
    // Port that a steered writeback presents it on
    int wb_port;
    // Writes back a tag that reset left committed
    bit reset_tag;
  endclass

  // One operand read as presented on iss_
  class read_request;
    bit valid;
    int tag;
    read_kind_e kind;
    micro_op op;
    int reset_reg_id;
    micro_op consumer;
    int source;
    bit oldest;
    // Register that the tag's entry holds until op is granted, -1 for none
    int prior_reg = -1;
  endclass

  // Retire beat as presented on ret_
  class retire_beat;
    int cycle;
    bit flush;
    bit ignored;
    micro_op ops[$];
    // Slots that carry the micro-ops in order, zero for slots from 0 up
    bit [3:0] slots;
  endclass

  class rename_model;
    int cycle = -1;
    int errors;

    int spec_map[ARCH_REGS];
    micro_op spec_op[ARCH_REGS];
    int commit_tag[ARCH_REGS];
    int commit_reg[ARCH_REGS];
    micro_op commit_op[ARCH_REGS];

    tag_state_e tag_state[NUM_TAGS];
    micro_op tag_op[NUM_TAGS];
    entry_state_e entry[NUM_TAGS];
    int entry_reg[NUM_TAGS];

    reg_state_e reg_state[BANKS * BANK_REGS];
    int free_count[BANKS];
    bit free_known;
    int grants_now[BANKS];
    release_t release_queue[$];

    int seq_next;
    int head;

    retire_beat beats[$];
    micro_op pending[$];
    int flush_cycle = -1000;
    int earlier_flush = -1000;
    bit undefined;
    bit reset_hold;

    int written_depth = RESET_DEPTH;
    depth_change_t depth_changes[$];
    int depth_seen[MAX_CYCLES];
    bit [MAX_DEPTH:0] depth_set = 1 << RESET_DEPTH;
    bit [MAX_DEPTH:0] depth_history[MAX_CYCLES];

    int free_history[MAX_CYCLES][BANKS];
    bit free_known_history[MAX_CYCLES];
    int free_tags_history[MAX_CYCLES];

    int count_base;
    int early_events[EVENTS][MAX_CYCLES];
    int late_events[EVENTS][MAX_CYCLES];

    function new();
      reset_state();
    endfunction

    // Report and count here, so that the bench raises one $error at its end
    function void fail(string message);
      errors++;
      $display("ERROR cycle %0d: %s", cycle, message);
    endfunction

    function int slot_cycle(int c);
      if (c < 0)
        return 0;
      if (c >= MAX_CYCLES)
        return MAX_CYCLES - 1;
      return c;
    endfunction

    // Return to the reset state of the clk domain
    function void reset_state();
      for (int arch = 0; arch < ARCH_REGS; arch++) begin
        spec_map[arch] = arch;
        spec_op[arch] = null;
        commit_tag[arch] = arch;
        commit_reg[arch] = reset_reg(arch);
        commit_op[arch] = null;
      end
      for (int tag = 0; tag < NUM_TAGS; tag++) begin
        tag_op[tag] = null;
        if (tag < ARCH_REGS) begin
          tag_state[tag] = TAG_COMMITTED;
          entry[tag] = ENTRY_VALID;
          entry_reg[tag] = reset_reg(tag);
        end else begin
          tag_state[tag] = TAG_FREE;
          entry[tag] = ENTRY_NONE;
          entry_reg[tag] = 0;
        end
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int index = 0; index < BANK_REGS; index++)
          reg_state[reg_of(bank, index)] = index < ARCH_REGS / BANKS ? REG_COMMITTED : REG_FREE;
        free_count[bank] = RESET_FREE;
        grants_now[bank] = 0;
      end
      free_known = 1'b1;
      release_queue.delete();
      beats.delete();
      pending.delete();
      seq_next = 0;
      head = 0;
      flush_cycle = -1000;
      earlier_flush = -1000;
      undefined = 1'b0;
      depth_set |= 1 << RESET_DEPTH;
      count_base = cycle + 1;
    endfunction

    function bit recovering(int c);
      if (c >= flush_cycle + 1 && c <= flush_cycle + RECOVERY_CYCLES)
        return 1'b1;
      return c >= earlier_flush + 1 && c <= earlier_flush + RECOVERY_CYCLES;
    endfunction

    function int free_tags();
      int n = 0;
      foreach (tag_state[tag])
        if (tag_state[tag] == TAG_FREE)
          n++;
      return n;
    endfunction

    function int uncommitted_in_bank(int bank);
      int n = 0;
      for (int index = 0; index < BANK_REGS; index++)
        if (reg_state[reg_of(bank, index)] != REG_COMMITTED)
          n++;
      return n;
    endfunction

    // Record events for the counters
    function void add_event(event_e kind, int amount, int early, int late, bit certain = 1'b1);
      int first = slot_cycle(early);
      int last = slot_cycle(late);
      early_events[kind][first] += amount;
      if (certain)
        late_events[kind][last] += amount;
    endfunction

    function void clear_events();
      for (int kind = 0; kind < EVENTS; kind++)
        for (int c = 0; c < MAX_CYCLES; c++) begin
          early_events[kind][c] = 0;
          late_events[kind][c] = 0;
        end
    endfunction

    // Check a counter read taken at the edge that ends cycle taken
    function void check_counter(event_e kind, string name, longint value, int taken);
      longint lower = 0;
      longint upper = 0;
      for (int c = count_base; c <= taken && c < MAX_CYCLES; c++) begin
        if (c < 0)
          continue;
        upper += early_events[kind][c];
        if (c <= taken - 3)
          lower += late_events[kind][c];
      end
      if (value < lower || value > upper)
        fail($sformatf("%s reads %0d, the events before the read give %0d to %0d", name, value, lower, upper));
    endfunction

    // Track the written depth as the clk domain sees it
    function void schedule_depth(int value, int from_cycle);
      depth_change_t change;
      change.value = value;
      change.cycle = from_cycle;
      depth_changes.push_back(change);
    endfunction

    function int seen_depth(int c);
      if (c < 0)
        return RESET_DEPTH;
      return depth_seen[slot_cycle(c)];
    endfunction

    function bit raise_allowed(int depth);
      int backing = 0;
      for (int bank = 0; bank < BANKS; bank++) begin
        int spare = free_count[bank] - 1;
        if (spare < 0)
          spare = 0;
        backing += spare < depth ? spare : depth;
      end
      return backing >= depth;
    endfunction

    // Step the set of depths the effective depth may hold
    function void update_depth();
      bit [MAX_DEPTH:0] next = '0;
      for (int depth = 0; depth <= MAX_DEPTH; depth++) begin
        if (!depth_set[depth])
          continue;
        for (int lag = 0; lag <= DEPTH_LAG; lag++) begin
          int target = seen_depth(cycle - lag);
          if (target < depth)
            next[target] = 1'b1;
          else if (target == depth)
            next[depth] = 1'b1;
          else if (cycle == flush_cycle + RECOVERY_CYCLES)
            next[target] = 1'b1;
          else if (!free_known || reset_hold) begin
            next[target] = 1'b1;
            next[depth] = 1'b1;
          end else if (raise_allowed(target))
            next[target] = 1'b1;
          else
            next[depth] = 1'b1;
        end
      end
      if (reset_hold)
        next[RESET_DEPTH] = 1'b1;
      depth_set = next;
    endfunction

    // Rename one group against the speculative map
    function void rename_group(micro_op ops[$], int c);
      foreach (ops[position]) begin
        micro_op op = ops[position];
        for (int source = 0; source < 2; source++) begin
          if (!op.src_valid[source])
            continue;
          op.src_op[source] = spec_op[op.src[source]];
          if (op.src_tag[source] != spec_map[op.src[source]])
            fail($sformatf("slot %0d source %0d (r%0d) renamed to tag %0d, the latest producer holds tag %0d",
                           op.slot, source + 1, op.src[source], op.src_tag[source], spec_map[op.src[source]]));
        end
        if (op.has_dst) begin
          if (op.tag >= NUM_TAGS)
            fail($sformatf("slot %0d destination tag %0d is out of range", op.slot, op.tag));
          else if (tag_state[op.tag] != TAG_FREE)
            fail($sformatf("slot %0d destination tag %0d is not free (state %s), so it has two owners",
                           op.slot, op.tag, tag_state[op.tag].name()));
          if (op.seq != seq_next)
            fail($sformatf("slot %0d sequence number %0d, expected %0d", op.slot, op.seq, seq_next));
          seq_next = (seq_next + 1) % 256;
          if (op.tag < NUM_TAGS) begin
            tag_state[op.tag] = TAG_RENAMED;
            tag_op[op.tag] = op;
            entry[op.tag] = ENTRY_NONE;
            spec_map[op.dst] = op.tag;
            spec_op[op.dst] = op;
          end
        end
      end
    endfunction

    // List the outcomes the reserve rule allows for a result decided now
    function void grant_options(int port, micro_op op, output bit may_grant, output bit may_refuse);
      int free = free_count[port];
      may_grant = 1'b0;
      may_refuse = 1'b0;
      if (reset_hold || recovering(cycle)) begin
        may_refuse = 1'b1;
        return;
      end
      if (!free_known) begin
        may_grant = 1'b1;
        may_refuse = 1'b1;
        return;
      end
      if (free == 0) begin
        may_refuse = 1'b1;
        return;
      end
      for (int depth = 0; depth <= MAX_DEPTH; depth++) begin
        if (!depth_set[depth])
          continue;
        if (free > depth || ((op.seq - head) & 255) < depth)
          may_grant = 1'b1;
        else
          may_refuse = 1'b1;
      end
    endfunction

    // Record a grant decided in this cycle
    function void record_grant(int port, micro_op op, int reg_id);
      if (reg_id / BANK_REGS != port)
        fail($sformatf("port %0d granted register %0d in bank %0d", port, reg_id, reg_id / BANK_REGS));
      if (reg_state[reg_id] != REG_FREE)
        fail($sformatf("port %0d granted register %0d for tag %0d, but the register is %s, so it has two owners",
                       port, reg_id, op.tag, reg_state[reg_id].name()));
      if (op.reset_tag) begin
        if (tag_state[op.tag] != TAG_COMMITTED || tag_op[op.tag] != null)
          fail($sformatf("port %0d granted tag %0d, which reset left committed, after it was written back or freed", port, op.tag));
        tag_op[op.tag] = op;
      end else if (tag_state[op.tag] != TAG_RENAMED || tag_op[op.tag] != op)
        fail($sformatf("port %0d granted tag %0d, which has no live producer", port, op.tag));
      reg_state[reg_id] = REG_HELD;
      op.granted = 1'b1;
      op.reg_id = reg_id;
      op.grant_cycle = cycle;
      entry[op.tag] = ENTRY_VALID;
      entry_reg[op.tag] = reg_id;
      grants_now[port]++;
    endfunction

    // Take a retire beat presented in this cycle
    function void retire(retire_beat beat);
      beat.cycle = cycle;
      beat.ignored = recovering(cycle) || reset_hold;
      if (recovering(cycle))
        add_event(EV_ERRORS, 1, cycle, cycle + 2);
      if (beat.flush && !beat.ignored) begin
        earlier_flush = flush_cycle;
        flush_cycle = cycle;
      end
      beats.push_back(beat);
    endfunction

    function void apply_instruction(retire_beat beat);
      foreach (pending[position]) begin
        micro_op op = pending[position];
        op.retired = 1'b1;
        if (!op.has_dst)
          continue;
        if (!op.granted)
          fail($sformatf("tag %0d retired without a register", op.tag));
        begin
          int old_tag = commit_tag[op.dst];
          int old_reg = commit_reg[op.dst];
          release_t entry_out;
          commit_tag[op.dst] = op.tag;
          commit_reg[op.dst] = op.reg_id;
          commit_op[op.dst] = op;
          tag_state[op.tag] = TAG_COMMITTED;
          reg_state[op.reg_id] = REG_COMMITTED;
          tag_state[old_tag] = TAG_RELEASING;
          tag_op[old_tag] = null;
          entry[old_tag] = ENTRY_STALE;
          reg_state[old_reg] = REG_RELEASING;
          entry_out.tag = old_tag;
          entry_out.reg_id = old_reg;
          entry_out.push_cycle = cycle;
          release_queue.push_back(entry_out);
          head = (head + 1) % 256;
        end
      end
      add_event(EV_RETIRED, pending.size(), beat.cycle, cycle);
      pending.delete();
    endfunction

    function void apply_beat(retire_beat beat);
      if (beat.ignored)
        return;
      if (undefined)
        add_event(EV_RETIRED, beat.ops.size(), beat.cycle, cycle, 1'b0);
      foreach (beat.ops[position]) begin
        micro_op op = beat.ops[position];
        if (undefined)
          break;
        pending.push_back(op);
        if (op.last)
          apply_instruction(beat);
        else if (pending.size() > 3) begin
          add_event(EV_ERRORS, 1, beat.cycle, cycle + 1);
          add_event(EV_RETIRED, 8, beat.cycle, cycle, 1'b0);
          undefined = 1'b1;
        end
      end
      if (beat.flush) begin
        if (undefined)
          add_event(EV_ERRORS, 1, beat.cycle, cycle + 1, 1'b0);
        else if (pending.size() > 0)
          add_event(EV_ERRORS, 1, beat.cycle, cycle + 1);
        foreach (pending[position])
          pending[position].discarded = 1'b1;
        pending.delete();
        add_event(EV_FLUSHES, 1, beat.cycle, cycle);
      end
    endfunction

    // Restore the state at the end of a flush recovery
    function void restore();
      for (int arch = 0; arch < ARCH_REGS; arch++) begin
        spec_map[arch] = commit_tag[arch];
        spec_op[arch] = commit_op[arch];
      end
      foreach (tag_state[tag])
        if (tag_state[tag] != TAG_COMMITTED) begin
          tag_state[tag] = TAG_FREE;
          tag_op[tag] = null;
          entry[tag] = ENTRY_NONE;
        end
      foreach (reg_state[reg_id])
        if (reg_state[reg_id] != REG_COMMITTED)
          reg_state[reg_id] = REG_FREE;
      for (int bank = 0; bank < BANKS; bank++)
        free_count[bank] = uncommitted_in_bank(bank);
      release_queue.delete();
      pending.delete();
      seq_next = head;
      undefined = 1'b0;
    endfunction

    // Advance from this cycle to the next
    function void step();
      int released = 0;

      // Update the effective depth from this cycle's free counts
      update_depth();

      // Release freed tags and registers
      while (release_queue.size() > 0 && released < RELEASE_WIDTH && release_queue[0].push_cycle < cycle) begin
        release_t out = release_queue.pop_front();
        if (tag_state[out.tag] == TAG_RELEASING)
          tag_state[out.tag] = TAG_FREE;
        if (reg_state[out.reg_id] == REG_RELEASING) begin
          reg_state[out.reg_id] = REG_FREE;
          free_count[out.reg_id / BANK_REGS]++;
        end
        released++;
      end

      // Take this cycle's grants from the free counts
      for (int bank = 0; bank < BANKS; bank++) begin
        free_count[bank] -= grants_now[bank];
        grants_now[bank] = 0;
      end

      // Apply beats presented in the previous cycle
      while (beats.size() > 0 && beats[0].cycle < cycle)
        apply_beat(beats.pop_front());

      cycle++;

      // Follow the written depth
      while (depth_changes.size() > 0 && depth_changes[0].cycle <= cycle)
        written_depth = depth_changes.pop_front().value;
      depth_seen[slot_cycle(cycle)] = written_depth;

      if (cycle == flush_cycle + RECOVERY_CYCLES + 1)
        restore();
      free_known = !recovering(cycle) && !reset_hold;
      for (int bank = 0; bank < BANKS; bank++)
        free_history[slot_cycle(cycle)][bank] = free_count[bank];
      free_known_history[slot_cycle(cycle)] = free_known;
      free_tags_history[slot_cycle(cycle)] = free_tags();
      depth_history[slot_cycle(cycle)] = depth_set;
    endfunction

    // Predict the reads presented in cycle issued
    function void expect_reads(read_request requests[8], int issued, bit in_reset,
                               output bit valid[8], output bit replay[8],
                               output bit [63:0] data[8], output bit data_known[8]);
      int taken[BANKS];
      for (int bank = 0; bank < BANKS; bank++)
        taken[bank] = 0;
      for (int slot = 0; slot < 8; slot++) begin
        read_request request = requests[slot];
        bit has_reg = 1'b0;
        bit known = 1'b0;
        int reg_id = 0;
        valid[slot] = 1'b0;
        replay[slot] = 1'b0;
        data[slot] = '0;
        data_known[slot] = 1'b0;
        if (request == null)
          continue;
        if (!request.valid)
          continue;
        case (request.kind)
          READ_OP: begin
            has_reg = request.op.granted && request.op.grant_cycle <= issued + 1;
            reg_id = request.op.reg_id;
            known = has_reg;
            if (!has_reg && request.prior_reg >= 0) begin
              has_reg = 1'b1;
              reg_id = request.prior_reg;
            end
          end
          READ_RESET_TAG: begin
            has_reg = 1'b1;
            reg_id = request.reset_reg_id;
          end
          default: has_reg = 1'b0;
        endcase
        if (in_reset || recovering(issued + 1))
          has_reg = 1'b0;
        if (has_reg && taken[reg_id / BANK_REGS] < 2) begin
          taken[reg_id / BANK_REGS]++;
          valid[slot] = 1'b1;
          if (known) begin
            data[slot] = request.op.value;
            data_known[slot] = 1'b1;
          end
        end else
          replay[slot] = 1'b1;
      end
    endfunction

  endclass

endpackage
