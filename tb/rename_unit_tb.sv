// Rename unit testbench
`timescale 1ns/1ps

module rename_unit_tb;
  import rename_ref::*;

  localparam int SLOTS = 4;
  localparam int READ_SLOTS = 8;
  localparam int PORTS = 4;
  localparam int RING = 8;
  localparam int NEVER = 1 << 30;
  localparam int JUDGE_FROM = 6;
  localparam int HELD = 3;
  localparam int PLACES = HELD + SLOTS;
  localparam int INDEX_BITS = 5;
  localparam int SWEEP_ROUNDS = 150;

  localparam bit [11:0] ADDR_CONFIG = 12'h000;
  localparam bit [11:0] ADDR_RESERVE = 12'h004;
  localparam bit [11:0] ADDR_RESERVE_ACTIVE = 12'h008;
  localparam bit [11:0] ADDR_FREE_TAGS = 12'h00C;
  localparam bit [11:0] ADDR_BANK_FREE = 12'h010;
  localparam bit [11:0] ADDR_COUNTERS = 12'h100;

  // Clocks, resets and scan
  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // Decode
  logic dec_valid = 1'b0;
  logic dec_ready;
  logic [3:0] dec_uop_valid = '0;
  logic [19:0] dec_src1 = '0;
  logic [3:0] dec_src1_valid = '0;
  logic [19:0] dec_src2 = '0;
  logic [3:0] dec_src2_valid = '0;
  logic [19:0] dec_dst = '0;
  logic [3:0] dec_dst_valid = '0;
  logic [3:0] dec_last = '0;

  // Renamed micro-ops
  logic ren_valid;
  logic ren_ready = 1'b0;
  logic [3:0] ren_uop_valid;
  logic [31:0] ren_src1_tag;
  logic [3:0] ren_src1_valid;
  logic [31:0] ren_src2_tag;
  logic [3:0] ren_src2_valid;
  logic [31:0] ren_dst_tag;
  logic [3:0] ren_dst_valid;
  logic [19:0] ren_dst;
  logic [31:0] ren_seq;
  logic [3:0] ren_last;

  // Operand read
  logic [7:0] iss_valid = '0;
  logic [63:0] iss_tag = '0;
  logic [7:0] opr_valid;
  logic [7:0] opr_replay;
  logic [511:0] opr_data;

  // Writeback
  logic [3:0] wb_valid = '0;
  logic [31:0] wb_tag = '0;
  logic [31:0] wb_seq = '0;
  logic [255:0] wb_data = '0;
  logic [3:0] wb_grant;
  logic [3:0] wb_refuse;
  logic [27:0] wb_reg;
  logic [3:0] wb_bank_empty;

  // Retire
  logic [3:0] ret_valid = '0;
  logic [19:0] ret_dst = '0;
  logic [3:0] ret_dst_valid = '0;
  logic [31:0] ret_tag = '0;
  logic [27:0] ret_reg = '0;
  logic [3:0] ret_last = '0;
  logic ret_flush = 1'b0;

  // AXI4-Lite
  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic [2:0] axi_awprot = '0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bvalid;
  logic axi_bready = 1'b0;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [11:0] axi_araddr = '0;
  logic [2:0] axi_arprot = '0;
  logic axi_rvalid;
  logic axi_rready = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;

  rename_unit dut (.*);

  // Run control
  string test_name = "workload";
  real period_ns = 1.25;
  rename_model model;
  int cycle = -1;
  bit finished = 1'b0;
  int cycle_limit = 6000;
  int last_retire = 0;
  bit skip_checks = 1'b0;

  // Traffic knobs, set by the test between clock edges
  typedef enum int {GEN_WORKLOAD, GEN_RANDOM, GEN_MULTI, GEN_NODST, GEN_BANK0} gen_mode_e;
  typedef enum int {WB_OFF, WB_SLOT, WB_RANDOM, WB_FORCED, WB_STEERED} wb_mode_e;
  typedef enum int {ISS_OFF, ISS_WORKLOAD, ISS_RANDOM, ISS_OLDEST, ISS_YOUNG_FIRST, ISS_COMMITTED, ISS_SWEEP} iss_mode_e;
  typedef enum int {RESET_PORTS_OFF, RESET_PORTS_WINDOW, RESET_PORTS_RELEASE} reset_ports_e;

  bit dec_on = 1'b0;
  gen_mode_e gen_mode = GEN_RANDOM;
  int instr_size = 0;
  int dec_percent = 100;
  int slot_percent = 85;
  int src_percent = 80;
  int dst_percent = 75;
  int ren_percent = 100;
  bit garbage = 1'b0;
  int probe_groups = 0;
  bit closing = 1'b0;

  // Workload destination masks
  bit mixed_dsts = 1'b0;
  bit [3:0] dst_plan[$];
  int dsts_generated = 0;
  int dst_counts[SLOTS + 1];

  wb_mode_e wb_mode = WB_OFF;
  int wb_percent = 100;
  int wb_oldest_percent = 60;
  int port_percent[PORTS] = '{100, 100, 100, 100};
  int wb_window_limit = 256;
  bit wb_needs_operands = 1'b0;
  micro_op wb_force[PORTS];
  int wb_avoid = -1;

  iss_mode_e iss_mode = ISS_OFF;
  int iss_percent = 100;

  bit ret_on = 1'b0;
  int ret_percent = 100;
  bit ret_whole = 1'b0;
  bit flush_request = 1'b0;
  bit flush_empty = 1'b0;
  retire_beat beat_force = null;
  bit shape_on = 1'b0;
  bit ret_noise = 1'b0;
  bit ret_hold = 1'b0;
  bit ret_gaps = 1'b0;

  bit rst_n_next = 1'b0;
  bit aresetn_next = 1'b0;

  // Reset tracking
  // The release before the latest assertion is kept, because an assertion
  // may follow a release by one cycle while that release's windows are open.
  int core_low = 0;
  int core_high = NEVER;
  int core_high_before = -1000;
  bit held_history[MAX_CYCLES];
  int axi_low = 0;
  int axi_high = NEVER;

  // Transfers in the first cycle of a reset and in the first ready cycle after it
  int edge_transfers[string];
  bit dec_after_core = 1'b0;
  bit axi_after_core = 1'b0;
  bit axi_after_axi = 1'b0;

  // Ports kept busy through a core reset
  reset_ports_e reset_ports = RESET_PORTS_OFF;
  bit release_flush = 1'b0;
  micro_op reset_results[PORTS][$];
  int window_presented[string];

  // Reads and results around an assertion soon after a release
  localparam int AGAIN_TAG = 7;
  bit again_on = 1'b0;
  int again_ports[int];
  int again_tags[$];
  bit [1:0] again_answers[int];
  micro_op again_results[$];
  int again_cycles[$];

  // Decode and rename state
  decode_group presented = null;
  decode_group accepted[$];
  decode_group script[$];
  int group_count = 0;
  int instr_left = 0;
  int probe_next = 0;
  bit [167:0] ren_last_bundle = '0;
  bit ren_last_valid = 1'b0;
  bit ren_last_taken = 1'b0;

  // Execution side state
  micro_op window[$];
  micro_op wb_sent[RING][PORTS];
  read_request rd_sent[RING][READ_SLOTS];
  read_request source_queue[BANKS][$];
  int committed_reads[$];
  int committed_known = 0;
  int flush_at = -1000;
  int earlier_flush_at = -1000;

  // Statistics
  int stat_renamed = 0;
  int stat_grants = 0;
  int stat_refusals = 0;
  int stat_reads = 0;
  int stat_replays = 0;
  int stat_retired = 0;
  int stat_flushes = 0;
  int stat_oldest_served = 0;
  int stat_short_cycles = 0;
  int stat_short_retired = 0;
  int stat_shaped_beats = 0;

  // Retire beat shapes seen, by ret_valid mask and by beats per instruction
  bit shape_last_seen[16][SLOTS];
  bit shape_open_seen[16];
  bit shape_spread_seen[SLOTS + 1];
  int shape_spread = 0;
  int shape_turn = 0;
  bit measuring = 1'b0;
  int measured_cycles = 0;
  int measured_renamed = 0;
  int measured_reads = 0;
  int measured_grants = 0;
  int measured_groups = 0;
  int measured_ready = 0;

  // Position and destinations so far of the instruction that is retiring
  int retire_position = 0;
  int retire_dsts = 0;

  // Tags and registers committed from each place and restored by a flush
  bit tag_place_seen[NUM_TAGS][PLACES];
  bit reg_place_seen[BANKS * BANK_REGS][PLACES];

  // Register index bits read back through each tag's map entry, by writeback port
  bit map_seen[NUM_TAGS][PORTS][INDEX_BITS][2];
  micro_op sweep_reads[$];

  // AXI4-Lite master state
  typedef struct {
    bit write;
    bit [11:0] addr;
    bit [31:0] data;
    bit [3:0] strb;
    int address_delay;
    int data_delay;
    bit with_read;
  } axi_op_t;

  typedef struct {
    int edge_cycle;
    int value;
  } depth_write_t;

  axi_op_t axi_queue[$];
  bit write_busy = 1'b0;
  axi_op_t write_op;
  bit aw_done = 1'b0;
  bit w_done = 1'b0;
  bit b_wait = 1'b0;
  int aw_delay_left = 0;
  int w_delay_left = 0;
  int aw_edge = 0;
  int w_edge = 0;
  bit ar_active = 1'b0;
  axi_op_t ar_op;
  axi_op_t reads_waiting[$];
  int reads_edge[$];
  int axi_ready_percent = 100;
  bit hold_bready = 1'b0;
  bit hold_rready = 1'b0;
  bit [2:0] axi_entry_readies = '0;
  depth_write_t depth_writes[$];
  int accepted_dst_history[MAX_CYCLES];
  bit idle_history[MAX_CYCLES];
  bit full_history[MAX_CYCLES];
  int picked_tags = -1;
  int consume_cycle = -1000;
  int axi_reads_done = 0;
  bit [31:0] last_read_data = '0;
  int last_read_edge = 0;

  // Common functions
  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  function automatic bit [63:0] random64();
    return {$urandom(), $urandom()};
  endfunction

  function automatic int clip(int c);
    if (c < 0)
      return 0;
    if (c >= MAX_CYCLES)
      return MAX_CYCLES - 1;
    return c;
  endfunction

  function automatic void fail(string message);
    model.fail(message);
  endfunction

  function automatic int core_high_now();
    return rst_n ? core_high : NEVER;
  endfunction

  function automatic int axi_high_now();
    return aresetn ? axi_high : NEVER;
  endfunction

  // Cycles in which the clk logic may be in reset, so its state outputs are not judged
  function automatic bit core_unjudged(int t);
    return t >= core_low + 5 && t <= core_high_now() + 1;
  endfunction

  // Cycles in which the bench presents no read, and no result or retire beat
  // once the given number of cycles of a core reset have passed. The logic
  // runs until edge 4, so results answered by then are judged.
  function automatic bit core_quiet(int t, int after = 1);
    return t >= core_low + after && t <= core_high_now() + 1;
  endfunction

  // Every bank is short for each depth that the effective depth may hold
  function automatic bit every_bank_short(int t);
    if (!model.free_known || core_unjudged(t))
      return 1'b0;
    for (int bank = 0; bank < BANKS; bank++)
      for (int depth = 0; depth <= MAX_DEPTH; depth++)
        if (model.depth_set[depth] && model.free_count[bank] > depth)
          return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit judge(int t);
    return t >= JUDGE_FROM && !core_unjudged(t) && !skip_checks;
  endfunction

  // Answers to results and reads stay judged through a core reset while the
  // bench presents them there
  function automatic bit judge_ports(int t);
    return judge(t) || ((reset_ports != RESET_PORTS_OFF || again_on) && t >= JUDGE_FROM && !skip_checks);
  endfunction

  function automatic bit recovering(int t);
    if (t >= flush_at + 1 && t <= flush_at + RECOVERY_CYCLES)
      return 1'b1;
    return t >= earlier_flush_at + 1 && t <= earlier_flush_at + RECOVERY_CYCLES;
  endfunction

  function automatic int ring(int t);
    return (t + RING) % RING;
  endfunction

  function automatic void shuffle(ref int values[8]);
    for (int position = 7; position > 0; position--) begin
      int other = $urandom_range(position);
      int value = values[position];
      values[position] = values[other];
      values[other] = value;
    end
  endfunction

  function automatic int head_distance(micro_op op);
    return (op.seq - model.head) & 255;
  endfunction

  // Null tests stand alone in their own statements, because Verilator 5.046
  // evaluates a null comparison inside a compound condition wrongly.
  function automatic bit discarded(micro_op op);
    if (op != null)
      return op.discarded;
    return 1'b0;
  endfunction

  function automatic bit present(decode_group group);
    if (group != null)
      return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit sent(read_request request);
    if (request != null)
      return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit reset_owned(int tag);
    if (model.tag_op[tag] != null)
      return 1'b0;
    return model.tag_state[tag] == TAG_COMMITTED;
  endfunction

  // Build a read request from the map's current state
  function automatic read_request request_for(int tag);
    read_request request = new();
    micro_op owner = model.tag_op[tag];
    request.valid = 1'b1;
    request.tag = tag;
    if (discarded(owner))
      request.kind = READ_NO_ENTRY;
    else if (model.tag_state[tag] == TAG_RENAMED || model.tag_state[tag] == TAG_COMMITTED) begin
      if (owner == null) begin
        request.kind = READ_RESET_TAG;
        request.reset_reg_id = model.entry_reg[tag];

        // A result that writes the tag back moves its entry once granted
        for (int port = 0; port < PORTS; port++)
          foreach (reset_results[port][index])
            if (reset_results[port][index].tag == tag) begin
              request.kind = READ_OP;
              request.op = reset_results[port][index];
              request.prior_reg = model.entry_reg[tag];
            end
      end else begin
        request.kind = READ_OP;
        request.op = owner;
      end
    end else
      request.kind = READ_NO_ENTRY;
    return request;
  endfunction

  function automatic bit [3:0] random_mask(int ones);
    bit [3:0] mask;
    do
      mask = 4'($urandom_range(15));
    while ($countones(mask) != ones);
    return mask;
  endfunction

  function automatic bit [3:0] workload_mask();
    bit [3:0] mask = 4'b1111;
    if (dst_plan.size() > 0)
      mask = dst_plan.pop_front();
    else if (mixed_dsts)
      for (int slot = 0; slot < SLOTS; slot++)
        mask[slot] = chance(75);
    return mask;
  endfunction

  // Generate decode groups
  function automatic decode_group make_group();
    decode_group group = new();
    int banks[8] = '{0, 0, 1, 1, 2, 2, 3, 3};
    bit probe = probe_groups > 0;
    bit [3:0] dst_mask = 4'b1111;
    int dsts = 0;
    group.id = group_count++;
    if (probe)
      probe_groups--;
    if (gen_mode == GEN_WORKLOAD && !probe)
      dst_mask = workload_mask();
    shuffle(banks);
    for (int slot = 0; slot < SLOTS; slot++) begin
      bit draw = chance(slot_percent);
      bit used = gen_mode == GEN_RANDOM && !probe ? draw : 1'b1;
      if (closing && instr_left == 0 && slot > 0)
        used = 1'b0;
      group.uop_valid[slot] = used;
      group.src_valid[slot][0] = 1'b0;
      group.src_valid[slot][1] = 1'b0;
      group.dst_valid[slot] = 1'b0;
      group.src[slot][0] = 0;
      group.src[slot][1] = 0;
      group.dst[slot] = 0;
      group.last[slot] = 1'b0;
      if (!used)
        continue;
      if (instr_left == 0) begin
        int size = $urandom_range(4, 1);
        instr_left = instr_size > 0 ? instr_size : size;
      end
      instr_left--;
      group.last[slot] = instr_left == 0;
      if (probe) begin
        for (int source = 0; source < 2; source++) begin
          group.src_valid[slot][source] = 1'b1;
          group.src[slot][source] = probe_next % ARCH_REGS;
          probe_next++;
        end
        continue;
      end
      case (gen_mode)
        GEN_WORKLOAD: begin
          int dst_number = 4 * $urandom_range(7) + slot;
          group.dst_valid[slot] = dst_mask[slot];
          group.dst[slot] = dst_mask[slot] ? dst_number : 0;
          for (int source = 0; source < 2; source++) begin
            group.src_valid[slot][source] = 1'b1;
            group.src[slot][source] = 4 * $urandom_range(7) + banks[2 * slot + source];
          end
        end
        GEN_MULTI: begin
          group.dst_valid[slot] = 1'b1;
          group.dst[slot] = $urandom_range(ARCH_REGS - 1);
          for (int source = 0; source < 2; source++) begin
            int reg_number = $urandom_range(ARCH_REGS - 1);
            group.src_valid[slot][source] = chance(60);
            group.src[slot][source] = group.src_valid[slot][source] ? reg_number : 0;
          end
        end
        GEN_NODST: begin
          for (int source = 0; source < 2; source++) begin
            int reg_number = $urandom_range(ARCH_REGS - 1);
            group.src_valid[slot][source] = chance(50);
            group.src[slot][source] = group.src_valid[slot][source] ? reg_number : 0;
          end
        end
        GEN_BANK0: begin
          group.dst_valid[slot] = 1'b1;
          group.dst[slot] = 4 * $urandom_range(7);
          for (int source = 0; source < 2; source++) begin
            group.src_valid[slot][source] = 1'b1;
            group.src[slot][source] = 4 * $urandom_range(7);
          end
        end
        default: begin
          int dst_number = $urandom_range(ARCH_REGS - 1);
          group.dst_valid[slot] = chance(dst_percent);
          group.dst[slot] = group.dst_valid[slot] ? dst_number : 0;
          for (int source = 0; source < 2; source++) begin
            int reg_number = $urandom_range(ARCH_REGS - 1);
            group.src_valid[slot][source] = chance(src_percent);
            group.src[slot][source] = group.src_valid[slot][source] ? reg_number : 0;
          end
        end
      endcase
    end
    if (closing && instr_left == 0) begin
      closing = 1'b0;
      dec_on = 1'b0;
    end

    // Count destinations for the workload's streams
    for (int slot = 0; slot < SLOTS; slot++)
      dsts += group.uop_valid[slot] && group.dst_valid[slot];
    dsts_generated += dsts;
    if (measuring)
      dst_counts[dsts]++;
    return group;
  endfunction

  function automatic void drive_decode(decode_group group);
    for (int slot = 0; slot < SLOTS; slot++) begin
      bit [31:0] noise = $urandom();
      bit used = 1'b0;
      if (group != null)
        used = group.uop_valid[slot];
      if (used) begin
        dec_uop_valid[slot] = 1'b1;
        dec_src1_valid[slot] = group.src_valid[slot][0];
        dec_src2_valid[slot] = group.src_valid[slot][1];
        dec_dst_valid[slot] = group.dst_valid[slot];
        dec_last[slot] = group.last[slot];
        dec_dst[5*slot +: 5] = group.dst[slot];
        dec_src1[5*slot +: 5] = group.src_valid[slot][0] || !garbage ? group.src[slot][0] : noise[4:0];
        dec_src2[5*slot +: 5] = group.src_valid[slot][1] || !garbage ? group.src[slot][1] : noise[9:5];
      end else begin
        dec_uop_valid[slot] = 1'b0;
        dec_src1_valid[slot] = garbage ? noise[0] : 1'b0;
        dec_src2_valid[slot] = garbage ? noise[1] : 1'b0;
        dec_dst_valid[slot] = garbage ? noise[2] : 1'b0;
        dec_last[slot] = garbage ? noise[3] : 1'b0;
        dec_dst[5*slot +: 5] = garbage ? noise[14:10] : 0;
        dec_src1[5*slot +: 5] = garbage ? noise[19:15] : 0;
        dec_src2[5*slot +: 5] = garbage ? noise[24:20] : 0;
      end
    end
    dec_valid = group != null;
  endfunction

  // Check answers to the results presented two cycles ago
  function automatic void check_writeback(int t);
    for (int port = 0; port < PORTS; port++) begin
      micro_op op = wb_sent[ring(t - 2)][port];
      bit grant = wb_grant[port];
      bit refuse = wb_refuse[port];
      int reg_id = wb_reg[7*port +: 7];
      if (grant) begin
        stat_grants++;
        model.add_event(EV_GRANTS, 1, t, t);
      end
      if (refuse) begin
        stat_refusals++;
        model.add_event(EV_REFUSALS, 1, t, t);
      end
      if (measuring && grant)
        measured_grants++;
      if (judge_ports(t)) begin
        if (op == null) begin
          if (grant || refuse || reg_id != 0)
            fail($sformatf("port %0d answers grant %0b refuse %0b register %0d with no result presented two cycles before",
                           port, grant, refuse, reg_id));
        end else begin
          bit may_grant;
          bit may_refuse;
          model.grant_options(port, op, may_grant, may_refuse);
          if (grant == refuse)
            fail($sformatf("port %0d answers grant %0b refuse %0b for tag %0d, exactly one is expected",
                           port, grant, refuse, op.tag));
          else if (grant && !may_grant)
            fail($sformatf("port %0d granted tag %0d seq %0d, but the reserve rule refuses it (free %0d, head %0d, depth %0h)",
                           port, op.tag, op.seq, model.free_count[port], model.head, model.depth_set));
          else if (refuse && !may_refuse)
            fail($sformatf("port %0d refused tag %0d seq %0d, but the reserve rule grants it (free %0d, head %0d, depth %0h)",
                           port, op.tag, op.seq, model.free_count[port], model.head, model.depth_set));
          if (!grant && reg_id != 0)
            fail($sformatf("port %0d gives register %0d without a grant", port, reg_id));
        end
      end
      if (op == null)
        continue;
      op.at_port = 1'b0;
      if (grant && !refuse && judge_ports(t))
        model.record_grant(port, op, reg_id);
      else if (grant && !refuse && !judge_ports(t)) begin
        op.granted = 1'b1;
        op.reg_id = reg_id;
        op.grant_cycle = t - 1;
      end else
        op.refused = 1'b1;
    end
  endfunction

  function automatic void check_bank_empty(int t);
    if (!judge(t) || !model.free_known)
      return;
    for (int bank = 0; bank < BANKS; bank++)
      if (wb_bank_empty[bank] != (model.free_count[bank] == 0))
        fail($sformatf("wb_bank_empty[%0d] is %0b with %0d free registers in the bank",
                       bank, wb_bank_empty[bank], model.free_count[bank]));
  endfunction

  // Check operands four cycles after their tags
  function automatic void check_operands(int t);
    read_request requests[READ_SLOTS];
    bit valid[8];
    bit replay[8];
    bit [63:0] data[8];
    bit data_known[8];
    for (int slot = 0; slot < READ_SLOTS; slot++)
      requests[slot] = rd_sent[ring(t - 4)][slot];
    for (int slot = 0; slot < READ_SLOTS; slot++) begin
      if (opr_valid[slot]) begin
        stat_reads++;
        model.add_event(EV_READS, 1, t, t);
        if (measuring)
          measured_reads++;
      end
      if (opr_replay[slot]) begin
        stat_replays++;
        model.add_event(EV_REPLAYS, 1, t, t);
      end
    end
    if (!judge_ports(t))
      return;
    model.expect_reads(requests, t - 4, held_history[clip(t - 3)], valid, replay, data, data_known);
    if (again_on && requests[0] != null)
      again_answers[t - 4] = {opr_valid[0], opr_replay[0]};
    for (int slot = 0; slot < READ_SLOTS; slot++) begin
      read_request request = requests[slot];
      bit [63:0] seen = opr_data[64*slot +: 64];
      string what = "no tag";
      if (request != null)
        what = $sformatf("tag %0d", request.tag);
      if (opr_valid[slot] != valid[slot] || opr_replay[slot] != replay[slot])
        fail($sformatf("operand slot %0d (%s) answers valid %0b replay %0b, expected valid %0b replay %0b",
                       slot, what, opr_valid[slot], opr_replay[slot], valid[slot], replay[slot]));
      else if (!opr_valid[slot] && seen != '0)
        fail($sformatf("operand slot %0d drives data %h without opr_valid", slot, seen));
      else if (opr_valid[slot] && data_known[slot] && seen != data[slot])
        fail($sformatf("operand slot %0d (%s) delivers %h, its producer wrote %h", slot, what, seen, data[slot]));
      else if (opr_valid[slot] && data_known[slot])
        note_map_read(request.op, t - 4);
      if (request != null) begin
        if (request.consumer != null)
          if (opr_valid[slot])
            request.consumer.operand_ok[request.source] = 1'b1;
        if (request.oldest && opr_valid[slot])
          stat_oldest_served++;
      end
    end
  endfunction

  // Count a read that found its register through the map entry, and not
  // through the same-cycle bypass
  function automatic void note_map_read(micro_op op, int issued);
    int port = op.reg_id / BANK_REGS;
    int index = op.reg_id % BANK_REGS;
    if (op.grant_cycle > issued)
      return;
    for (int position = 0; position < INDEX_BITS; position++)
      map_seen[op.tag][port][position][index[position]] = 1'b1;
  endfunction

  // Check groups on ren_
  function automatic bit [167:0] ren_bundle();
    return {ren_uop_valid, ren_src1_tag, ren_src1_valid, ren_src2_tag, ren_src2_valid,
            ren_dst_tag, ren_dst_valid, ren_dst, ren_seq, ren_last};
  endfunction

  function automatic void check_renamed(int t);
    bit [167:0] bundle = ren_bundle();
    decode_group group = null;
    if (!judge(t)) begin
      ren_last_valid = 1'b0;
      return;
    end
    if (recovering(t) && ren_valid)
      fail($sformatf("ren_valid is high in cycle %0d of flush recovery", t - flush_at));
    if (!ren_valid) begin
      if (bundle != '0)
        fail($sformatf("ren_ payload is %h while ren_valid is low", bundle));
      ren_last_valid = 1'b0;
      return;
    end
    if (ren_last_valid && !ren_last_taken && t != flush_at + 1 && bundle != ren_last_bundle)
      fail("a group on ren_ changed before it was taken");
    ren_last_valid = 1'b1;
    ren_last_bundle = bundle;
    if (ren_uop_valid == '0)
      fail("a group with no valid slot is presented on ren_");
    if (accepted.size() == 0) begin
      fail("ren_ presents a group that decode never transferred");
      return;
    end
    group = accepted[0];
    if (t < group.accept_cycle + 2)
      fail($sformatf("group %0d leaves on ren_ %0d cycles after it was taken, at least 2 are expected",
                     group.id, t - group.accept_cycle));
    for (int slot = 0; slot < SLOTS; slot++) begin
      bit used = group.uop_valid[slot];
      bit src1_used = used && group.src_valid[slot][0];
      bit src2_used = used && group.src_valid[slot][1];
      bit dst_used = used && group.dst_valid[slot];
      if (ren_uop_valid[slot] != used)
        fail($sformatf("group %0d slot %0d ren_uop_valid %0b, decode gave %0b", group.id, slot, ren_uop_valid[slot], used));
      if (ren_src1_valid[slot] != src1_used || ren_src2_valid[slot] != src2_used || ren_dst_valid[slot] != dst_used)
        fail($sformatf("group %0d slot %0d valids %0b%0b%0b, decode gave %0b%0b%0b", group.id, slot,
                       ren_src1_valid[slot], ren_src2_valid[slot], ren_dst_valid[slot], src1_used, src2_used, dst_used));
      if (ren_last[slot] != (used && group.last[slot]))
        fail($sformatf("group %0d slot %0d ren_last %0b, decode gave %0b", group.id, slot, ren_last[slot], used && group.last[slot]));
      if (ren_dst[5*slot +: 5] != (used ? group.dst[slot] : 0))
        fail($sformatf("group %0d slot %0d ren_dst %0d, decode gave %0d", group.id, slot, ren_dst[5*slot +: 5], group.dst[slot]));
      if (!src1_used && ren_src1_tag[8*slot +: 8] != 0)
        fail($sformatf("group %0d slot %0d unused first source gives tag %0d", group.id, slot, ren_src1_tag[8*slot +: 8]));
      if (!src2_used && ren_src2_tag[8*slot +: 8] != 0)
        fail($sformatf("group %0d slot %0d unused second source gives tag %0d", group.id, slot, ren_src2_tag[8*slot +: 8]));
      if (!dst_used && (ren_dst_tag[8*slot +: 8] != 0 || ren_seq[8*slot +: 8] != 0))
        fail($sformatf("group %0d slot %0d without destination gives tag %0d seq %0d", group.id, slot,
                       ren_dst_tag[8*slot +: 8], ren_seq[8*slot +: 8]));
    end
  endfunction

  // Check readies held low by resets and recovery
  function automatic void check_readies(int t);
    bit core_release = t <= core_high_before + 3;
    bit core_axi_low = (t >= core_low + 4 && t <= core_high_now() + 3) || core_release;
    bit own_axi_low = t >= axi_low + 4 && t <= axi_high_now() + 5;
    if (t < JUDGE_FROM)
      return;
    if (dec_ready && ((t >= core_low + 2 && t <= core_high_now() + 3) || core_release))
      fail($sformatf("dec_ready is high %0d cycles after rst_n was sampled low", t - core_low));
    if (dec_ready && recovering(t))
      fail($sformatf("dec_ready is high in cycle %0d of flush recovery", t - flush_at));
    if ((core_axi_low || own_axi_low) && (axi_awready || axi_wready || axi_arready))
      fail($sformatf("AXI4-Lite ready is high during %s reset (awready %0b wready %0b arready %0b)",
                     core_axi_low ? "core" : "AXI4-Lite", axi_awready, axi_wready, axi_arready));

    // Responses are dropped from the aclk cycle after aresetn edge 0 until the slave runs again
    if (t == axi_low + 2)
      axi_entry_readies = {axi_awready, axi_wready, axi_arready};
    if (t >= axi_low + 2 && t <= axi_high_now() + 3 && t % 2 == 0
        && (axi_bvalid || axi_rvalid || axi_bresp != 0 || axi_rresp != 0 || axi_rdata != 0))
      fail($sformatf("in the aclk cycle after aresetn edge %0d, axi_bvalid %0b axi_bresp %0d axi_rvalid %0b axi_rresp %0d axi_rdata %h, all zero are expected while aresetn holds the slave",
                     (t - axi_low - 2) / 2, axi_bvalid, axi_bresp, axi_rvalid, axi_rresp, axi_rdata));
  endfunction

  // Count a transfer in the first cycle of a reset, and one in the first
  // cycle after the reset in which the port is ready
  function automatic void note_edge(string name, int t, int low, int high, bit ready, bit transfer, ref bit waiting);
    if (t == low && transfer)
      edge_transfers[{name, " in the first cycle of reset"}]++;
    if (waiting && t > high && ready) begin
      waiting = 1'b0;
      if (transfer)
        edge_transfers[{name, " in the first ready cycle after reset"}]++;
    end
  endfunction

  task automatic check_edges(string names[$]);
    foreach (names[position]) begin
      int count = edge_transfers.exists(names[position]) ? edge_transfers[names[position]] : 0;
      $display("[%0d] transfers of %s: %0d", cycle, names[position], count);
      if (count == 0)
        fail($sformatf("no transfer: %s", names[position]));
    end
  endtask

  // Rename a group taken on ren_
  function automatic void take_renamed(int t);
    decode_group group = null;
    micro_op ops[$];
    if (accepted.size() == 0 || core_unjudged(t) || skip_checks)
      return;
    group = accepted.pop_front();
    for (int slot = 0; slot < SLOTS; slot++) begin
      micro_op op = null;
      if (!group.uop_valid[slot])
        continue;
      op = new();
      op.slot = slot;
      op.last = group.last[slot];
      op.has_dst = group.dst_valid[slot];
      op.dst = group.dst[slot];
      op.tag = op.has_dst ? ren_dst_tag[8*slot +: 8] : 0;
      op.seq = op.has_dst ? ren_seq[8*slot +: 8] : 0;
      op.src_valid[0] = group.src_valid[slot][0];
      op.src_valid[1] = group.src_valid[slot][1];
      op.src[0] = group.src[slot][0];
      op.src[1] = group.src[slot][1];
      op.src_tag[0] = ren_src1_tag[8*slot +: 8];
      op.src_tag[1] = ren_src2_tag[8*slot +: 8];
      op.operand_ok[0] = !op.src_valid[0];
      op.operand_ok[1] = !op.src_valid[1];
      op.value = random64();
      op.rename_cycle = t;
      ops.push_back(op);
    end
    model.rename_group(ops, t);
    model.add_event(EV_RENAMED, ops.size(), t, t);
    stat_renamed += ops.size();
    if (measuring)
      measured_renamed += ops.size();
    foreach (ops[position]) begin
      window.push_back(ops[position]);
      if (iss_mode == ISS_WORKLOAD)
        for (int source = 0; source < 2; source++)
          if (ops[position].src_valid[source]) begin
            read_request request = new();
            request.consumer = ops[position];
            request.source = source;
            source_queue[ops[position].src[source] % BANKS].push_back(request);
          end
    end
  endfunction

  // The picked-tag buffer is full once reset or a flush recovery has refilled
  // it, until a group with a destination is taken.
  function automatic bit buffer_full(int t);
    int fill = core_high_now() + 12;
    int refill = flush_at + RECOVERY_CYCLES + 1;
    if (refill > fill && refill <= t)
      fill = refill;
    return t >= fill && consume_cycle < fill - 1;
  endfunction

  // Restart instruction boundaries after a flush or reset. A group still
  // held on dec_ is taken later, so the instruction it opened goes on.
  function automatic void restart_program();
    if (!present(presented))
      instr_left = 0;
  endfunction

  // Slot that carries the micro-op at a position of a beat
  function automatic int beat_slot(retire_beat beat, int position);
    int seen = 0;
    if (beat.slots == '0)
      return position;
    for (int slot = 0; slot < SLOTS; slot++)
      if (beat.slots[slot]) begin
        if (seen == position)
          return slot;
        seen++;
      end
    return position;
  endfunction

  function automatic int shape_missing(bit report = 1'b0);
    int missing = 0;
    for (int mask = 1; mask < 16; mask++) begin
      for (int slot = 0; slot < SLOTS; slot++)
        if (mask[slot] && !shape_last_seen[mask][slot]) begin
          missing++;
          if (report)
            $display("[%0d] no beat with ret_valid %4b has a last micro-op in slot %0d", cycle, 4'(mask), slot);
        end
      if (!shape_open_seen[mask]) begin
        missing++;
        if (report)
          $display("[%0d] no beat with ret_valid %4b ends inside an instruction", cycle, 4'(mask));
      end
    end
    for (int beats = 1; beats <= SLOTS; beats++)
      if (!shape_spread_seen[beats]) begin
        missing++;
        if (report)
          $display("[%0d] no instruction retired over %0d beats", cycle, beats);
      end
    return missing;
  endfunction

  // Spread the ready micro-ops over the ret_valid mask that covers the most
  // new shapes. When none adds one, beats of one micro-op spread the next
  // instructions over as many beats as they have micro-ops, and once that
  // is seen too the masks take turns.
  function automatic void shape_beat(retire_beat beat);
    int best = 0;
    int best_score = 0;
    int first_fit = 0;
    int position = 0;
    bit counted = 1'b0;
    bit spread_done = 1'b1;
    for (int turn = 0; turn < 15; turn++) begin
      int mask = (shape_turn + turn) % 15 + 1;
      int score = 0;
      if ($countones(4'(mask)) > beat.ops.size())
        continue;
      if (first_fit == 0)
        first_fit = mask;
      position = 0;
      for (int slot = 0; slot < SLOTS; slot++)
        if (mask[slot]) begin
          if (beat.ops[position].last && !shape_last_seen[mask][slot])
            score++;
          position++;
        end
      if (!beat.ops[position - 1].last && !shape_open_seen[mask])
        score++;
      if (score > best_score) begin
        best = mask;
        best_score = score;
      end
    end
    for (int beats = 1; beats <= SLOTS; beats++)
      spread_done &= shape_spread_seen[beats];
    if (best == 0)
      best = spread_done ? first_fit : 1 << (shape_turn % SLOTS);
    shape_turn++;

    // Keep the micro-ops that the mask carries
    while (beat.ops.size() > $countones(4'(best)))
      void'(beat.ops.pop_back());
    beat.slots = 4'(best);
    stat_shaped_beats++;

    // Record the shape
    position = 0;
    for (int slot = 0; slot < SLOTS; slot++)
      if (best[slot]) begin
        if (beat.ops[position].last)
          shape_last_seen[best][slot] = 1'b1;
        position++;
      end
    if (!beat.ops[position - 1].last)
      shape_open_seen[best] = 1'b1;
    foreach (beat.ops[index]) begin
      if (!counted) begin
        shape_spread++;
        counted = 1'b1;
      end
      if (beat.ops[index].last) begin
        if (shape_spread <= SLOTS)
          shape_spread_seen[shape_spread] = 1'b1;
        shape_spread = 0;
        counted = 1'b0;
      end
    end
  endfunction

  // Start a beat at every last micro-op that follows one of its own
  // instruction, so the unit holds the earlier ones
  function automatic void hold_beat(retire_beat beat);
    int size = beat.ops.size();
    for (int position = 1; position < beat.ops.size(); position++)
      if (beat.ops[position].last && !beat.ops[position - 1].last) begin
        size = position;
        break;
      end
    while (beat.ops.size() > size)
      void'(beat.ops.pop_back());
  endfunction

  // Spread the micro-ops over a random ret_valid mask of their number
  function automatic void gap_beat(retire_beat beat);
    beat.slots = random_mask(beat.ops.size());
  endfunction

  // Note the place from which each micro-op of the beat commits, and count
  // instructions of two or more destinations retired while every bank is
  // short. A micro-op that the beat leaves unfinished takes its place among
  // the held ones (0 to 2), and any other its order among the valid slots of
  // the beat plus 3.
  function automatic void mark_places(retire_beat beat);
    int final_last = -1;
    foreach (beat.ops[position])
      if (beat.ops[position].last)
        final_last = position;
    foreach (beat.ops[position]) begin
      micro_op op = beat.ops[position];
      if (position <= final_last)
        op.place = HELD + position;
      else
        op.place = retire_position < HELD ? retire_position : -1;
      retire_position = op.last ? 0 : retire_position + 1;
      retire_dsts += op.has_dst;
      if (op.last && retire_dsts >= 2 && every_bank_short(cycle))
        stat_short_retired++;
      if (op.last)
        retire_dsts = 0;
    end
  endfunction

  // Present this cycle's retire beat
  function automatic void drive_retire(int t);
    retire_beat beat = null;
    bit flush = 1'b0;
    ret_valid = '0;
    ret_dst = '0;
    ret_dst_valid = '0;
    ret_tag = '0;
    ret_reg = '0;
    ret_last = '0;
    ret_flush = 1'b0;
    if (core_quiet(t, reset_ports == RESET_PORTS_WINDOW ? 5 : 3)) begin
      if (reset_ports == RESET_PORTS_OFF || (reset_ports == RESET_PORTS_RELEASE && t < core_high_now()))
        return;

      // Flush in the first and last ignored cycles and in every other one between
      beat_force = ignored_beat(t - core_low == 5 || t == core_high_now() + 1 || (t - core_low) % 2 == 0);
    end else if (reset_ports != RESET_PORTS_OFF && t == core_high_now() + 2)
      beat_force = release_beat();

    // Drive noise where no micro-op or no destination is presented
    if (ret_noise) begin
      ret_dst = 20'($urandom());
      ret_dst_valid = 4'($urandom());
      ret_tag = $urandom();
      ret_reg = 28'($urandom());
      ret_last = 4'($urandom());
    end

    if (beat_force != null) begin
      beat = beat_force;
      beat_force = null;
    end else begin
      bit draw = chance(ret_percent);
      beat = new();
      flush = flush_request;
      flush_request = 1'b0;
      if ((flush && !flush_empty) || (!flush && ret_on && draw)) begin
        foreach (window[position]) begin
          micro_op op = window[position];
          if (beat.ops.size() == SLOTS || (op.has_dst && !op.granted) || op.parked)
            break;
          beat.ops.push_back(op);
        end
        if (ret_whole || flush)
          while (beat.ops.size() > 0 && !beat.ops[beat.ops.size() - 1].last)
            void'(beat.ops.pop_back());
        if (ret_hold && !flush && beat.ops.size() > 0)
          hold_beat(beat);
        if (ret_gaps && !flush && beat.ops.size() > 0)
          gap_beat(beat);
        if (shape_on && !flush && beat.ops.size() > 0)
          shape_beat(beat);
      end
      beat.flush = flush;
    end
    if (beat.ops.size() == 0 && !beat.flush)
      return;
    foreach (beat.ops[position]) begin
      micro_op op = beat.ops[position];
      int slot = beat_slot(beat, position);
      ret_valid[slot] = 1'b1;
      ret_dst_valid[slot] = op.has_dst;
      ret_last[slot] = op.last;
      if (op.has_dst || !ret_noise) begin
        ret_dst[5*slot +: 5] = op.has_dst ? op.dst : 0;
        ret_tag[8*slot +: 8] = op.has_dst ? op.tag : 0;
        ret_reg[7*slot +: 7] = op.has_dst ? op.reg_id : 0;
      end
    end
    ret_flush = beat.flush;
    model.retire(beat);
    if (beat.ignored)
      return;
    mark_places(beat);
    foreach (beat.ops[position]) begin
      if (window.size() > 0 && window[0] == beat.ops[position])
        void'(window.pop_front());
      stat_retired++;
    end
    last_retire = t;
    if (beat.flush) begin
      earlier_flush_at = flush_at;
      flush_at = t;
      stat_flushes++;
      foreach (window[position])
        window[position].discarded = 1'b1;
      window.delete();
      for (int bank = 0; bank < BANKS; bank++)
        source_queue[bank].delete();
      restart_program();
      shape_spread = 0;
      retire_position = 0;
      retire_dsts = 0;
      $display("[%0d] flush, recovery until cycle %0d", t, t + RECOVERY_CYCLES);
    end
  endfunction

  function automatic void drive_dec(int t);
    bit draw = chance(dec_percent);
    if (!present(presented) && script.size() > 0)
      presented = script.pop_front();
    else if (!present(presented) && dec_on && draw)
      presented = make_group();
    drive_decode(presented);
    note_edge("rst_n decode", t, core_low, core_high, dec_ready, present(presented) && dec_ready, dec_after_core);
    if (present(presented) && dec_ready) begin
      model.add_event(EV_DECODED, 1, t, t);
      for (int slot = 0; slot < SLOTS; slot++)
        if (presented.uop_valid[slot] && presented.dst_valid[slot])
          consume_cycle = t;
      if (!presented.empty()) begin
        presented.accept_cycle = t;
        accepted.push_back(presented);
      end
      presented = null;
    end
    if (t == flush_at)
      accepted.delete();
    accepted_dst_history[clip(t)] = 0;
    idle_history[clip(t)] = !present(presented) && accepted.size() == 0 && window.size() == 0
                            && model.release_queue.size() == 0 && model.beats.size() == 0 && !core_quiet(t);
    full_history[clip(t)] = buffer_full(t);
    foreach (accepted[position])
      for (int slot = 0; slot < SLOTS; slot++)
        if (accepted[position].uop_valid[slot] && accepted[position].dst_valid[slot])
          accepted_dst_history[clip(t)]++;
  endfunction

  // Present results on the four ports
  function automatic bit eligible(micro_op op, int t);
    return op.has_dst && !op.granted && !op.at_port && !op.discarded && !op.parked && op.rename_cycle < t
           && head_distance(op) < wb_window_limit && (!wb_needs_operands || (op.operand_ok[0] && op.operand_ok[1]));
  endfunction

  function automatic void present_result(int t, int port, micro_op op);
    wb_sent[t % RING][port] = op;
    op.at_port = 1'b1;
    wb_valid[port] = 1'b1;
    wb_tag[8*port +: 8] = op.tag;
    wb_seq[8*port +: 8] = op.seq;
    wb_data[64*port +: 64] = op.value;
  endfunction

  // Present each port's youngest result steered to it that has not been
  // refused, else its oldest refused one. A result steered to an empty bank
  // moves to the next port whose bank is not empty, oldest first, and never
  // to the bank that the next steered round fills.
  function automatic int overflow_port(int port);
    for (int step = 1; step < PORTS; step++)
      if (!wb_bank_empty[(port + step) % PORTS] && (port + step) % PORTS != wb_avoid)
        return (port + step) % PORTS;
    return port;
  endfunction

  function automatic void steer_writeback(int t, micro_op candidates[$]);
    for (int port = 0; port < PORTS; port++) begin
      micro_op pick = null;
      if (wb_valid[port])
        continue;
      for (int position = candidates.size() - 1; position >= 0; position--)
        if (pick == null && !candidates[position].at_port && candidates[position].wb_port == port
            && !candidates[position].refused)
          pick = candidates[position];
      foreach (candidates[position])
        if (pick == null && !candidates[position].at_port && candidates[position].wb_port == port
            && !wb_bank_empty[port])
          pick = candidates[position];
      foreach (candidates[position])
        if (pick == null && !candidates[position].at_port && candidates[position].wb_port != port
            && wb_bank_empty[candidates[position].wb_port] && overflow_port(candidates[position].wb_port) == port
            && !wb_bank_empty[port])
          pick = candidates[position];
      if (pick != null)
        present_result(t, port, pick);
    end
  endfunction

  function automatic void drive_writeback(int t);
    micro_op candidates[$];
    int ports[PORTS] = '{0, 1, 2, 3};
    for (int port = 0; port < PORTS; port++) begin
      bit [31:0] noise = $urandom();
      bit [63:0] data_noise = random64();
      wb_sent[t % RING][port] = null;
      wb_valid[port] = 1'b0;
      wb_tag[8*port +: 8] = garbage ? noise[7:0] : 0;
      wb_seq[8*port +: 8] = garbage ? noise[15:8] : 0;
      wb_data[64*port +: 64] = garbage ? data_noise : '0;
    end
    if (core_quiet(t, reset_ports == RESET_PORTS_WINDOW ? 5 : 3)) begin
      present_reset_results(t);
      return;
    end
    for (int port = 0; port < PORTS; port++)
      if (wb_force[port] != null) begin
        present_result(t, port, wb_force[port]);
        wb_force[port] = null;
      end
    present_reset_results(t);
    if (wb_mode == WB_OFF || wb_mode == WB_FORCED)
      return;
    foreach (window[position])
      if (eligible(window[position], t))
        candidates.push_back(window[position]);
    if (wb_mode == WB_STEERED) begin
      steer_writeback(t, candidates);
      return;
    end
    if (wb_mode == WB_SLOT) begin
      for (int port = 0; port < PORTS; port++) begin
        if (wb_valid[port])
          continue;
        foreach (candidates[position])
          if (candidates[position].slot == port && !candidates[position].at_port
              && (!candidates[position].refused || !wb_bank_empty[port])) begin
            present_result(t, port, candidates[position]);
            break;
          end
      end
      return;
    end
    for (int position = PORTS - 1; position > 0; position--) begin
      int other = $urandom_range(position);
      int value = ports[position];
      ports[position] = ports[other];
      ports[other] = value;
    end
    foreach (ports[order]) begin
      int port = ports[order];
      int choice = -1;
      int allowed[$];
      bit draw = chance(wb_percent);
      bit port_draw = chance(port_percent[port]);
      bit oldest_draw = chance(wb_oldest_percent);
      if (wb_valid[port] || !draw || !port_draw)
        continue;
      foreach (candidates[position])
        if (!candidates[position].at_port && (!candidates[position].refused || !wb_bank_empty[port]))
          allowed.push_back(position);
      if (allowed.size() == 0)
        continue;
      choice = $urandom_range(allowed.size() - 1);
      choice = oldest_draw ? allowed[0] : allowed[choice];
      present_result(t, port, candidates[choice]);
    end
  endfunction

  // Present operand reads on the eight slots
  function automatic void present_read(int t, int slot, read_request request);
    rd_sent[t % RING][slot] = request;
    iss_valid[slot] = 1'b1;
    iss_tag[8*slot +: 8] = request.tag;
  endfunction

  // Tags that retire beats already presented will free; no consumer reads them any more
  bit dying[NUM_TAGS];

  function automatic void mark_dying();
    micro_op retiring[$];
    foreach (dying[tag])
      dying[tag] = 1'b0;
    foreach (model.pending[position])
      retiring.push_back(model.pending[position]);
    foreach (model.beats[position])
      foreach (model.beats[position].ops[index])
        retiring.push_back(model.beats[position].ops[index]);
    foreach (retiring[position]) begin
      micro_op op = retiring[position];
      if (!op.has_dst || op.dst >= ARCH_REGS)
        continue;
      dying[model.commit_tag[op.dst]] = 1'b1;
      for (int later = position + 1; later < retiring.size(); later++)
        if (retiring[later].has_dst && retiring[later].dst == op.dst && op.tag < NUM_TAGS)
          dying[op.tag] = 1'b1;
    end
  endfunction

  function automatic void drive_issue(int t);
    int readable[BANKS][$];
    int readable_all[$];
    int ungranted[$];
    int refused[$];
    int cleared[$];
    micro_op bypass[$];
    bit quiet = core_quiet(t, reset_ports == RESET_PORTS_WINDOW ? 5 : 1);
    for (int slot = 0; slot < READ_SLOTS; slot++) begin
      bit [7:0] noise = $urandom_range(255);
      rd_sent[t % RING][slot] = null;
      iss_valid[slot] = 1'b0;
      iss_tag[8*slot +: 8] = garbage ? noise : 0;
    end
    if (quiet && reset_ports != RESET_PORTS_OFF && !skip_checks) begin
      present_reset_reads(t);
      return;
    end
    if (quiet || iss_mode == ISS_OFF || skip_checks)
      return;
    mark_dying();
    for (int tag = 0; tag < NUM_TAGS; tag++) begin
      micro_op owner = model.tag_op[tag];
      tag_state_e state = model.tag_state[tag];
      if (dying[tag])
        continue;
      else if (discarded(owner))
        cleared.push_back(tag);
      else if ((state == TAG_RENAMED || state == TAG_COMMITTED) && model.entry[tag] == ENTRY_VALID) begin
        readable[model.entry_reg[tag] / BANK_REGS].push_back(tag);
        readable_all.push_back(tag);
      end else if (state == TAG_RENAMED) begin
        ungranted.push_back(tag);
        if (owner != null)
          if (owner.refused)
            refused.push_back(tag);
      end
      else if (state == TAG_FREE && model.entry[tag] == ENTRY_NONE)
        cleared.push_back(tag);
    end
    for (int port = 0; port < PORTS; port++)
      if (wb_sent[t % RING][port] != null)
        bypass.push_back(wb_sent[t % RING][port]);
    case (iss_mode)
      ISS_WORKLOAD: begin
        int slots[8] = '{0, 1, 2, 3, 4, 5, 6, 7};
        int next = 0;
        shuffle(slots);
        for (int bank = 0; bank < BANKS; bank++) begin
          int issued = 0;
          int position = 0;
          while (issued < 2 && position < source_queue[bank].size() && position < 16) begin
            read_request pending = source_queue[bank][position];
            micro_op producer = pending.consumer.src_op[pending.source];
            int tag = pending.consumer.src_tag[pending.source];
            bit live;
            if (producer == null)
              live = !dying[tag] && reset_owned(tag);
            else
              live = !dying[tag] && model.tag_op[tag] == producer && !producer.discarded;
            if (!live) begin
              source_queue[bank].delete(position);
              continue;
            end
            if (model.entry[tag] == ENTRY_VALID && model.entry_reg[tag] / BANK_REGS == bank) begin
              read_request request = request_for(tag);
              request.consumer = pending.consumer;
              request.source = pending.source;
              present_read(t, slots[next++], request);
              source_queue[bank].delete(position);
              issued++;
              continue;
            end
            position++;
          end
          while (issued < 2 && readable[bank].size() > 0) begin
            present_read(t, slots[next++], request_for(readable[bank][$urandom_range(readable[bank].size() - 1)]));
            issued++;
          end
        end
      end
      ISS_RANDOM: begin
        for (int slot = 0; slot < READ_SLOTS; slot++) begin
          int pick = $urandom_range(99);
          if (!chance(iss_percent))
            continue;
          if (pick < 40 && readable_all.size() > 0)
            present_read(t, slot, request_for(readable_all[$urandom_range(readable_all.size() - 1)]));
          else if (pick < 50 && refused.size() > 0)
            present_read(t, slot, request_for(refused[$urandom_range(refused.size() - 1)]));
          else if (pick < 58 && ungranted.size() > 0)
            present_read(t, slot, request_for(ungranted[$urandom_range(ungranted.size() - 1)]));
          else if (pick < 68 && bypass.size() > 0)
            present_read(t, slot, request_for(bypass[$urandom_range(bypass.size() - 1)].tag));
          else if (pick < 76 && cleared.size() > 0)
            present_read(t, slot, request_for(cleared[$urandom_range(cleared.size() - 1)]));
          else if (pick < 90 && slot > 0 && sent(rd_sent[t % RING][slot > 0 ? slot - 1 : 0]))
            present_read(t, slot, request_for(rd_sent[t % RING][slot - 1].tag));
          else if (readable[0].size() > 0)
            present_read(t, slot, request_for(readable[0][$urandom_range(readable[0].size() - 1)]));
        end
      end
      ISS_COMMITTED: begin
        int taken[BANKS] = '{0, 0, 0, 0};
        int slot = 0;
        int position = 0;
        while (position < committed_reads.size() && slot < READ_SLOTS) begin
          int arch = committed_reads[position];
          int bank = model.commit_reg[arch] / BANK_REGS;
          if (taken[bank] < 2) begin
            read_request request = request_for(model.commit_tag[arch]);
            if (request.kind == READ_OP)
              committed_known++;
            present_read(t, slot++, request);
            taken[bank]++;
            committed_reads.delete(position);
          end else
            position++;
        end
      end
      ISS_OLDEST, ISS_YOUNG_FIRST: begin
        micro_op oldest = null;
        micro_op younger[$];
        int first = iss_mode == ISS_OLDEST ? 0 : 2;
        int second = iss_mode == ISS_OLDEST ? 2 : 0;
        foreach (window[position]) begin
          micro_op op = window[position];
          bit ready = 1'b1;
          if (op.operand_ok[0] && op.operand_ok[1])
            continue;
          for (int source = 0; source < 2; source++)
            if (op.src_valid[source] && (model.entry[op.src_tag[source]] != ENTRY_VALID || dying[op.src_tag[source]]))
              ready = 1'b0;
          if (!ready)
            continue;
          if (oldest == null)
            oldest = op;
          else
            younger.push_back(op);
        end
        if (oldest != null)
          for (int source = 0; source < 2; source++)
            if (oldest.src_valid[source] && !oldest.operand_ok[source]) begin
              read_request request = request_for(oldest.src_tag[source]);
              request.consumer = oldest;
              request.source = source;
              request.oldest = iss_mode == ISS_OLDEST;
              present_read(t, first + source, request);
            end
        for (int slot = 0; slot < READ_SLOTS; slot++) begin
          bit draw = chance(50);
          if (slot == first || slot == first + 1 || iss_valid[slot])
            continue;
          if (younger.size() > 0 && (slot == second || slot == second + 1 || draw)) begin
            micro_op op = younger[$urandom_range(younger.size() - 1)];
            int source = op.src_valid[0] && !op.operand_ok[0] ? 0 : 1;
            if (op.src_valid[source] && !op.operand_ok[source]) begin
              read_request request = request_for(op.src_tag[source]);
              request.consumer = op;
              request.source = source;
              present_read(t, slot, request);
              continue;
            end
          end
          if (readable[0].size() > 0)
            present_read(t, slot, request_for(readable[0][$urandom_range(readable[0].size() - 1)]));
        end
      end
      ISS_SWEEP: begin
        int slots[8] = '{0, 1, 2, 3, 4, 5, 6, 7};
        int taken[BANKS] = '{0, 0, 0, 0};
        int next = 0;
        int position = 0;
        shuffle(slots);
        while (position < sweep_reads.size() && next < READ_SLOTS) begin
          int bank = sweep_reads[position].reg_id / BANK_REGS;
          if (taken[bank] < 2) begin
            present_read(t, slots[next++], request_for(sweep_reads[position].tag));
            taken[bank]++;
            sweep_reads.delete(position);
          end else
            position++;
        end
      end
      default: ;
    endcase
  endfunction

  // Core reset traffic
  // Result that writes back the tag that reset left on a register
  function automatic micro_op reset_result(int arch, int port);
    micro_op op = new();
    op.reset_tag = 1'b1;
    op.has_dst = 1'b1;
    op.last = 1'b1;
    op.dst = arch;
    op.tag = arch;
    op.seq = 0;
    op.value = random64();
    op.wb_port = port;
    return op;
  endfunction

  // Pick two registers for each port, whose reset tags the port writes back
  function automatic void plan_reset_results();
    int registers[$];
    for (int arch = 0; arch < ARCH_REGS; arch++)
      registers.push_back(arch);
    registers.shuffle();
    for (int port = 0; port < PORTS; port++) begin
      reset_results[port].delete();
      for (int index = 0; index < 2; index++)
        reset_results[port].push_back(reset_result(registers.pop_front(), port));
    end
  endfunction

  // Read the reset tag on slot 0 in every cycle, and present results of
  // other reset tags on as many ports as the cycle is planned for
  function automatic void present_again(int t);
    present_read(t, 0, request_for(AGAIN_TAG));
    if (!again_ports.exists(t))
      return;
    for (int port = 0; port < again_ports[t]; port++) begin
      micro_op op = reset_result(again_tags.pop_front(), port);
      present_result(t, port, op);
      again_results.push_back(op);
      again_cycles.push_back(t);
    end
  endfunction

  // Present results of tags that reset left committed, from the first cycle
  // that the mode covers until each is granted. No tag is renamed after the
  // reset until decode takes a group, so only these tags can be written back
  // at the release.
  function automatic void present_reset_results(int t);
    int first = reset_ports == RESET_PORTS_WINDOW ? core_low + 5 : core_high_now();
    if (reset_ports == RESET_PORTS_OFF || t < first)
      return;
    if (t == first)
      plan_reset_results();
    for (int port = 0; port < PORTS; port++) begin
      if (wb_valid[port])
        continue;
      foreach (reset_results[port][index]) begin
        micro_op op = reset_results[port][index];
        bit owned = model.tag_state[op.tag] == TAG_COMMITTED;
        if (model.tag_op[op.tag] != null)
          owned = 1'b0;
        if (!op.granted && !op.at_port && owned) begin
          present_result(t, port, op);
          break;
        end
      end
    end
  endfunction

  // Fill the ports that are idle in the last cycle before the logic enters
  // reset with results that wait for a grant, those at a port already last.
  // Such a result is presented twice, which is safe there because the reset
  // refuses the second.
  function automatic void fill_entry_results(int t);
    for (int port = 0; port < PORTS; port++)
      for (int pass = 0; pass < 2 && !wb_valid[port]; pass++)
        foreach (window[position]) begin
          micro_op op = window[position];
          bit free = op.has_dst && !op.granted && !op.discarded && op.rename_cycle < t && op.at_port == (pass == 1);
          for (int other = 0; other < PORTS; other++)
            if (wb_sent[t % RING][other] == op)
              free = 1'b0;
          if (free) begin
            present_result(t, port, op);
            break;
          end
        end
  endfunction

  // Read tags that reset left committed on every slot, slots 0 to 3 through
  // the results that the ports present in this cycle
  function automatic void present_reset_reads(int t);
    int high = core_high_now();
    if (reset_ports == RESET_PORTS_RELEASE && t != high && t != high + 1)
      return;
    for (int slot = 0; slot < READ_SLOTS; slot++) begin
      int tag = $urandom_range(ARCH_REGS - 1);
      micro_op result = null;
      if (slot < PORTS)
        result = wb_sent[t % RING][slot];
      if (result != null)
        if (result.reset_tag)
          tag = result.tag;
      present_read(t, slot, request_for(tag));
    end
  endfunction

  // Beat that the unit must ignore, four micro-ops without destinations and
  // a flush if asked, any of which would show in the counters or as a recovery
  function automatic retire_beat ignored_beat(bit flush);
    retire_beat beat = new();
    for (int slot = 0; slot < SLOTS; slot++) begin
      micro_op op = new();
      op.last = slot == SLOTS - 1;
      beat.ops.push_back(op);
    end
    beat.flush = flush;
    return beat;
  endfunction

  // First beat that the unit takes after a core reset, a flush or one micro-op without a destination
  function automatic retire_beat release_beat();
    retire_beat beat = new();
    micro_op op = new();
    op.last = 1'b1;
    beat.flush = release_flush;
    if (!release_flush)
      beat.ops.push_back(op);
    return beat;
  endfunction

  // Count what the ports present at the ends of the core reset windows
  function automatic void note_reset_window(int t);
    int high = core_high_now();
    if (|wb_valid && t == core_low + 4)
      window_presented["rst_n results in the first refused cycle"]++;
    if (|wb_valid && t == high)
      window_presented["rst_n results in the last refused cycle"]++;
    if (|wb_valid && t == high + 1)
      window_presented["rst_n results in the first cycle decided after release"]++;
    if (|iss_valid && t == core_low + 4)
      window_presented["rst_n operand reads in the first replayed cycle"]++;
    if (|iss_valid && t == high)
      window_presented["rst_n operand reads in the last replayed cycle"]++;
    if (|iss_valid && t == high + 1)
      window_presented["rst_n operand reads in the first cycle decided after release"]++;
    if (|ret_valid && t == core_low + 5)
      window_presented["rst_n retire beats in the first ignored cycle"]++;
    if (|ret_valid && ret_flush && t == high + 1)
      window_presented["rst_n retire beats in the last ignored cycle"]++;
    if ((|ret_valid || ret_flush) && t == high + 2)
      window_presented["rst_n retire beats in the first cycle taken after release"]++;
  endfunction

  task automatic check_presented(string names[$]);
    foreach (names[position]) begin
      int count = window_presented.exists(names[position]) ? window_presented[names[position]] : 0;
      $display("[%0d] %s: %0d", cycle, names[position], count);
      if (count == 0)
        fail($sformatf("nothing presented: %s", names[position]));
    end
  endtask

  // AXI4-Lite master
  function automatic int depth_before(int edge_cycle);
    int value = RESET_DEPTH;
    foreach (depth_writes[position])
      if (depth_writes[position].edge_cycle < edge_cycle)
        value = depth_writes[position].value;
    return value;
  endfunction

  function automatic bit [1:0] write_response(axi_op_t op);
    bit [11:0] addr = {op.addr[11:2], 2'b00};
    if (addr != ADDR_RESERVE)
      return 2'b10;
    if (!op.strb[0])
      return 2'b00;
    return op.data >= MIN_DEPTH && op.data <= MAX_DEPTH ? 2'b00 : 2'b10;
  endfunction

  function automatic void write_taken(int t);
    bit [11:0] addr = {write_op.addr[11:2], 2'b00};
    if (addr == ADDR_RESERVE && write_op.strb[0] && write_response(write_op) == 2'b00) begin
      depth_write_t change;
      change.edge_cycle = t;
      change.value = write_op.data;
      depth_writes.push_back(change);
      model.schedule_depth(write_op.data, t + 1);
    end
  endfunction

  // Counters and levels are clk state, so only a core reset near the read leaves them open
  function automatic bit window_clean(int from, int to);
    return !(from <= core_high_now() + 6 && to >= core_low);
  endfunction

  function automatic void check_read_data(axi_op_t op, int taken, bit [31:0] data, bit [1:0] resp);
    bit [11:0] addr = {op.addr[11:2], 2'b00};
    bit clean = window_clean(taken - 6, taken + 1);
    last_read_data = data;
    last_read_edge = taken;
    axi_reads_done++;
    if (addr >= ADDR_COUNTERS && addr <= ADDR_COUNTERS + 4 * (EVENTS - 1)) begin
      int kind = (addr - ADDR_COUNTERS) / 4;
      string names[EVENTS] = '{"RENAMED_UOPS", "DECODED_GROUPS", "GRANTS", "REFUSALS", "READS",
                               "REPLAYS", "RETIRED_UOPS", "FLUSHES", "PROTOCOL_ERRORS"};
      if (resp != 2'b00)
        fail($sformatf("read of %s answers %0d", names[kind], resp));
      if (clean)
        model.check_counter(event_e'(kind), names[kind], data, taken);
      return;
    end
    case (addr)
      ADDR_CONFIG: begin
        if (resp != 2'b00 || data != NUM_TAGS)
          fail($sformatf("CONFIG reads %0d resp %0d, NUM_TAGS is %0d", data, resp, NUM_TAGS));
      end
      ADDR_RESERVE: begin
        int now = depth_before(taken);
        int previous = depth_before(taken - 2);
        bit settled = !(taken >= axi_low && taken <= axi_low + 10);
        if (resp != 2'b00 || (settled && data != now && data != previous))
          fail($sformatf("RESERVE reads %0d resp %0d, the written depth is %0d", data, resp, now));
      end
      ADDR_RESERVE_ACTIVE: begin
        bit [MAX_DEPTH:0] allowed = '0;
        for (int c = taken - 4; c <= taken + 1; c++)
          allowed |= model.depth_history[clip(c)];
        if (resp != 2'b00 || data[31:5] != 0 || (clean && (data[4:0] > MAX_DEPTH || !allowed[data[4:0]])))
          fail($sformatf("RESERVE_ACTIVE reads %0d resp %0d, the effective depth may be %b", data, resp, allowed));
      end
      ADDR_FREE_TAGS: begin
        int lowest = NUM_TAGS;
        int highest = 0;
        int held = 0;
        bit idle = 1'b1;
        bit full = 1'b1;
        bit known = clean && !(taken - 8 <= flush_at + RECOVERY_CYCLES + 2 && taken + 1 >= flush_at);
        for (int c = taken - 8; c <= taken + 1; c++) begin
          int free = model.free_tags_history[clip(c)];
          idle &= idle_history[clip(c)];
          full &= full_history[clip(c)];
          lowest = free < lowest ? free : lowest;
          highest = free > highest ? free : highest;
          held = accepted_dst_history[clip(c)] > held ? accepted_dst_history[clip(c)] : held;
        end
        if (resp != 2'b00 || data[31:9] != 0 || (known && (data > highest || data + 8 + held + 4 < lowest)))
          fail($sformatf("FREE_TAGS reads %0d resp %0d, the free tags lie between %0d and %0d", data, resp, lowest, highest));
        else if (known && idle && full && lowest == highest) begin
          // The full picked-tag buffer holds tags outside the free vector; its size is learnt once
          if (picked_tags < 0) begin
            picked_tags = highest - data;
            $display("[%0d] FREE_TAGS %0d with %0d tags free, so the picked-tag buffer holds %0d", cycle, data, highest, picked_tags);
            if (picked_tags > 8)
              fail($sformatf("FREE_TAGS reads %0d with %0d tags free and nothing in flight", data, highest));
          end else if (data != highest - picked_tags)
            fail($sformatf("FREE_TAGS reads %0d with the picked-tag buffer full, %0d tags are free and the buffer holds %0d",
                           data, highest, picked_tags));
        end else if (known && idle && lowest == highest && picked_tags >= 0 && (data > highest || data < highest - picked_tags))
          fail($sformatf("FREE_TAGS reads %0d while idle, %0d tags are free and the picked-tag buffer holds up to %0d",
                         data, highest, picked_tags));
      end
      ADDR_BANK_FREE: begin
        if (resp != 2'b00)
          fail($sformatf("BANK_FREE answers %0d", resp));
        for (int bank = 0; bank < BANKS; bank++) begin
          int field = data[8*bank +: 8];
          bit match = 1'b0;
          bit known = clean;
          for (int c = taken - 4; c <= taken + 1; c++) begin
            known &= model.free_known_history[clip(c)];
            match |= model.free_history[clip(c)][bank] == field;
          end
          if (known && !match)
            fail($sformatf("BANK_FREE bank %0d reads %0d, the free count was %0d to %0d cycles before",
                           bank, field, model.free_history[clip(taken + 1)][bank], model.free_history[clip(taken - 4)][bank]));
        end
      end
      default: begin
        if (resp != 2'b10 || data != 0)
          fail($sformatf("read of unmapped address %h answers data %h resp %0d, SLVERR with 0 is expected", op.addr, data, resp));
      end
    endcase
  endfunction

  function automatic bit reading();
    return ar_active || reads_waiting.size() > 0;
  endfunction

  function automatic void axi_abandon();
    write_busy = 1'b0;
    ar_active = 1'b0;
    reads_waiting.delete();
    reads_edge.delete();
    b_wait = 1'b0;
    axi_queue.delete();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
  endfunction

  // Drive in the first clk cycle of each aclk cycle
  function automatic void drive_axi(int t);
    bit axi_quiet = t >= axi_low + 2 && t <= axi_high_now() + 1;
    if (axi_quiet) begin
      axi_abandon();
      axi_bready = 1'b0;
      axi_rready = 1'b0;
      return;
    end
    // Start a write alone, or with its paired read, and keep up to two reads outstanding
    if (!write_busy && axi_queue.size() > 0) begin
      if (axi_queue[0].write && !reading()) begin
        axi_op_t op = axi_queue.pop_front();
        write_busy = 1'b1;
        write_op = op;
        aw_done = 1'b0;
        w_done = 1'b0;
        b_wait = 1'b0;
        aw_delay_left = op.address_delay;
        w_delay_left = op.data_delay;
        if (op.with_read && axi_queue.size() > 0) begin
          ar_op = axi_queue.pop_front();
          ar_active = 1'b1;
        end
      end else if (!axi_queue[0].write && !ar_active && reads_waiting.size() < 2) begin
        ar_op = axi_queue.pop_front();
        ar_active = 1'b1;
      end
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_awaddr = '0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_araddr = '0;
    axi_awprot = $urandom_range(7);
    axi_arprot = $urandom_range(7);
    if (write_busy && !aw_done) begin
      if (aw_delay_left > 0)
        aw_delay_left--;
      else begin
        axi_awvalid = 1'b1;
        axi_awaddr = write_op.addr;
      end
    end
    if (write_busy && !w_done) begin
      if (w_delay_left > 0)
        w_delay_left--;
      else begin
        axi_wvalid = 1'b1;
        axi_wdata = write_op.data;
        axi_wstrb = write_op.strb;
      end
    end
    if (ar_active) begin
      axi_arvalid = 1'b1;
      axi_araddr = ar_op.addr;
    end
    axi_bready = chance(axi_ready_percent) && !hold_bready;
    axi_rready = chance(axi_ready_percent) && !hold_rready;
  endfunction

  // Sample in the second clk cycle, before the aclk edge that ends it
  function automatic void monitor_axi(int t);
    bit settled = t >= JUDGE_FROM && !(t >= axi_low && t <= axi_high_now() + 5);
    if (settled && !skip_checks) begin
      if (!axi_bvalid && axi_bresp != 0)
        fail($sformatf("axi_bresp is %0d while axi_bvalid is low", axi_bresp));
      if (!axi_rvalid && (axi_rdata != 0 || axi_rresp != 0))
        fail($sformatf("axi_rdata %h axi_rresp %0d while axi_rvalid is low", axi_rdata, axi_rresp));
    end
    begin
      bit ready = axi_awready || axi_wready || axi_arready;
      bit transfer = (axi_awvalid && axi_awready) || (axi_wvalid && axi_wready) || (axi_arvalid && axi_arready);
      int first = rst_n && !rst_n_next ? t : core_low | 1;
      note_edge("rst_n AXI4-Lite", t, first, core_high, ready, transfer, axi_after_core);
      note_edge("aresetn AXI4-Lite", t, axi_low | 1, axi_high, ready, transfer, axi_after_axi);
    end
    if (axi_awvalid && axi_awready) begin
      aw_done = 1'b1;
      aw_edge = t;
    end
    if (axi_wvalid && axi_wready) begin
      w_done = 1'b1;
      w_edge = t;
    end
    if (write_busy && aw_done && w_done && !b_wait) begin
      b_wait = 1'b1;
      write_taken(aw_edge > w_edge ? aw_edge : w_edge);
    end
    if (axi_bvalid && axi_bready) begin
      if (!b_wait) begin
        if (settled)
          fail("axi_bvalid with no write outstanding");
      end else begin
        if (axi_bresp != write_response(write_op))
          fail($sformatf("write of %h to %h with strobes %b answers %0d, expected %0d",
                         write_op.data, write_op.addr, write_op.strb, axi_bresp, write_response(write_op)));
        write_busy = 1'b0;
        b_wait = 1'b0;
      end
    end
    if (axi_rvalid && axi_rready) begin
      if (reads_waiting.size() == 0) begin
        if (settled)
          fail("axi_rvalid with no read outstanding");
      end else
        check_read_data(reads_waiting.pop_front(), reads_edge.pop_front(), axi_rdata, axi_rresp);
    end
    if (axi_arvalid && axi_arready) begin
      reads_waiting.push_back(ar_op);
      reads_edge.push_back(t);
      ar_active = 1'b0;
    end
  endfunction

  // Apply reset inputs between edges
  function automatic void drive_resets(int t);
    if (rst_n_next != rst_n) begin
      rst_n = rst_n_next;
      if (!rst_n_next) begin
        core_low = t;
        core_high_before = core_high;
        core_high = NEVER;
        $display("[%0d] rst_n low", t);
      end else begin
        core_high = t;
        dec_after_core = 1'b1;
        axi_after_core = 1'b1;
        $display("[%0d] rst_n high", t);
      end
    end
    if (t % 2 == 0 && aresetn_next != aresetn) begin
      aresetn = aresetn_next;
      if (!aresetn_next) begin
        depth_write_t change;
        axi_low = t;
        axi_high = NEVER;
        change.edge_cycle = t + 5;
        change.value = RESET_DEPTH;
        depth_writes.push_back(change);
        model.schedule_depth(RESET_DEPTH, t + 4);
        $display("[%0d] aresetn low", t);
      end else begin
        axi_high = t;
        axi_after_axi = 1'b1;
        $display("[%0d] aresetn high", t);
      end
    end
  endfunction

  // Clear the execution side when the clk logic enters reset
  function automatic void clear_core();
    foreach (window[position])
      window[position].discarded = 1'b1;
    window.delete();
    accepted.delete();
    for (int bank = 0; bank < BANKS; bank++)
      source_queue[bank].delete();
    for (int port = 0; port < PORTS; port++) begin
      wb_force[port] = null;
      reset_results[port].delete();
    end
    restart_program();
    shape_spread = 0;
    retire_position = 0;
    retire_dsts = 0;
    beat_force = null;
    flush_request = 1'b0;
    flush_at = -1000;
    earlier_flush_at = -1000;
    consume_cycle = -1000;
  endfunction

  // Check outputs, then drive inputs, between edges
  function automatic void monitor(int t);
    bit held = core_unjudged(t);
    held_history[clip(t)] = held;
    check_writeback(t);
    model.reset_hold = held;
    model.step();
    if (held) begin
      if (t == core_low + 5)
        clear_core();
      model.reset_state();
      model.free_known = 1'b0;
    end
    check_bank_empty(t);
    check_operands(t);
    check_renamed(t);
    check_readies(t);
    if (t % 2 == 1)
      monitor_axi(t);
    if (every_bank_short(t))
      stat_short_cycles++;
    if (measuring)
      measured_cycles++;
  endfunction

  function automatic void drive(int t);
    drive_resets(t);
    ren_ready = chance(ren_percent);
    ren_last_taken = ren_valid && ren_ready;
    if (measuring) begin
      measured_groups += ren_valid && ren_ready;
      measured_ready += dec_ready;
    end
    if (ren_valid && ren_ready)
      take_renamed(t);
    drive_retire(t);
    drive_dec(t);
    drive_writeback(t);
    if (reset_ports == RESET_PORTS_WINDOW && t == core_low + 4)
      fill_entry_results(t);
    drive_issue(t);
    if (again_on)
      present_again(t);
    if (t % 2 == 0)
      drive_axi(t);

    // Count results, beats and reads presented in the first cycle of a core reset
    if (t == core_low && |wb_valid)
      edge_transfers["rst_n writeback in the first cycle of reset"]++;
    if (t == core_low && |ret_valid)
      edge_transfers["rst_n retire in the first cycle of reset"]++;
    if (t == core_low && |iss_valid)
      edge_transfers["rst_n operand read in the first cycle of reset"]++;
    if (reset_ports != RESET_PORTS_OFF)
      note_reset_window(t);
  endfunction

  // Test sequencing, at rising edges
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic axi_write(bit [11:0] addr, bit [31:0] data, bit [3:0] strb = 4'b1111,
                           int address_delay = 0, int data_delay = 0, bit with_read = 1'b0);
    axi_op_t op;
    op.write = 1'b1;
    op.addr = addr;
    op.data = data;
    op.strb = strb;
    op.address_delay = address_delay;
    op.data_delay = data_delay;
    op.with_read = with_read;
    axi_queue.push_back(op);
  endtask

  task automatic axi_read(bit [11:0] addr);
    axi_op_t op;
    op.write = 1'b0;
    op.addr = addr;
    op.data = '0;
    op.strb = '0;
    op.address_delay = 0;
    op.data_delay = 0;
    op.with_read = 1'b0;
    axi_queue.push_back(op);
  endtask

  task automatic axi_wait();
    int start = cycle;
    while (axi_queue.size() > 0 || write_busy || reading()) begin
      @(posedge clk);
      if (cycle - start > 400) begin
        fail("an AXI4-Lite transfer did not complete within 400 cycles");
        axi_abandon();
        break;
      end
    end
  endtask

  task automatic read_levels();
    axi_read(ADDR_RESERVE);
    axi_read(ADDR_RESERVE_ACTIVE);
    axi_read(ADDR_FREE_TAGS);
    axi_read(ADDR_BANK_FREE);
  endtask

  task automatic read_counters();
    for (int kind = 0; kind < EVENTS; kind++)
      axi_read(ADDR_COUNTERS + 4 * kind);
  endtask

  task automatic set_depth(int depth);
    axi_write(ADDR_RESERVE, depth);
    axi_wait();
  endtask

  task automatic traffic_off();
    dec_on = 1'b0;
    wb_mode = WB_OFF;
    iss_mode = ISS_OFF;
    ret_on = 1'b0;
  endtask

  task automatic random_traffic();
    dec_on = 1'b1;
    gen_mode = GEN_RANDOM;
    instr_size = 0;
    garbage = 1'b1;
    dec_percent = 90;
    ren_percent = 85;
    wb_mode = WB_RANDOM;
    wb_percent = 80;
    wb_window_limit = 256;
    iss_mode = ISS_RANDOM;
    iss_percent = 85;
    ret_on = 1'b1;
    ret_percent = 75;
    ret_whole = 1'b0;
    port_percent = '{100, 100, 100, 100};
  endtask

  // Rename a group in every cycle, write every result back at once and
  // retire as soon as possible
  task automatic workload_traffic(int size, bit mixed);
    dec_on = 1'b1;
    gen_mode = GEN_WORKLOAD;
    mixed_dsts = mixed;
    instr_size = size;
    dec_percent = 100;
    ren_percent = 100;
    wb_mode = WB_SLOT;
    iss_mode = ISS_WORKLOAD;
    ret_on = 1'b1;
    ret_percent = 100;
    ret_whole = 1'b0;
  endtask

  // Retire everything in flight, then let the free queue empty
  task automatic drain();
    int start = cycle;
    if (instr_left != 0) begin
      closing = 1'b1;
      dec_on = 1'b1;
    end else
      dec_on = 1'b0;
    while (closing || present(presented)) begin
      @(posedge clk);
      if (cycle - start > 400) begin
        fail("decode did not finish its last instruction");
        break;
      end
    end
    closing = 1'b0;
    dec_on = 1'b0;
    ret_on = 1'b1;
    ret_percent = 100;
    if (wb_mode == WB_OFF || wb_mode == WB_FORCED)
      wb_mode = WB_RANDOM;
    wb_window_limit = 256;
    wb_needs_operands = 1'b0;
    while (present(presented) || accepted.size() > 0 || window.size() > 0 || model.pending.size() > 0) begin
      @(posedge clk);
      if (cycle - start > 1500) begin
        fail($sformatf("drain did not finish, %0d micro-ops still in flight", window.size()));
        break;
      end
    end
    wait_cycles(16);
  endtask

  task automatic flush_now(bit empty = 1'b0);
    flush_empty = empty;
    flush_request = 1'b1;
    while (flush_request)
      @(posedge clk);
    wait_cycles(RECOVERY_CYCLES);
  endtask

  // Bring a multi-micro-op instruction to the head and leave part of it pending
  task automatic retire_partial();
    int start = cycle;
    ret_on = 1'b0;
    ret_whole = 1'b1;
    wait_cycles(4);
    ret_on = 1'b1;
    while (1) begin
      bit ready = window.size() >= 2 && !window[0].last && (!window[0].has_dst || window[0].granted);
      @(posedge clk);
      if (ready) begin
        retire_beat beat = new();
        ret_on = 1'b0;
        wait_cycles(1);
        if (window.size() >= 2 && !window[0].last && (!window[0].has_dst || window[0].granted)) begin
          beat.ops.push_back(window[0]);
          beat_force = beat;
          wait_cycles(2);
          break;
        end
        ret_on = 1'b1;
      end
      if (cycle - start > 600) begin
        fail("no multi-micro-op instruction reached the head");
        break;
      end
    end
  endtask

  task automatic core_reset(int length);
    rst_n_next = 1'b0;
    wait_cycles(length);
    rst_n_next = 1'b1;
  endtask

  function automatic bit result_waiting(int t);
    foreach (window[position])
      if (eligible(window[position], t))
        return 1'b1;
    return 1'b0;
  endfunction

  // Drop rst_n in a cycle in which decode and the AXI4-Lite slave both take
  // a transfer and a result, a retire beat and reads are presented, and keep
  // a group waiting on dec_ for the release. The wait runs at falling edges,
  // where the cycle that the drive is about to act on is cycle + 1, and a
  // read is taken at the aclk edge that ends an odd cycle.
  task automatic core_reset_busy(int length);
    int start = cycle;
    int dec_before = dec_percent;
    int ren_before = ren_percent;
    int wb_before = wb_percent;
    int ret_before = ret_percent;
    int iss_before = iss_percent;
    dec_on = 1'b1;
    dec_percent = 100;
    ren_percent = 100;
    wb_percent = 100;
    ret_percent = 100;
    iss_percent = 100;
    do begin
      if (axi_queue.size() == 0)
        read_counters();
      @(negedge clk);
      if (cycle - start > 400) begin
        fail("the ports were never busy together before the core reset");
        break;
      end
    end while (!(dec_ready && axi_arvalid && axi_arready && cycle % 2 == 0 && result_waiting(cycle + 1)
                 && window.size() > 0 && (!window[0].has_dst || window[0].granted)));
    core_reset(length);
    dec_percent = dec_before;
    ren_percent = ren_before;
    wb_percent = wb_before;
    ret_percent = ret_before;
    iss_percent = iss_before;
  endtask

  task automatic start_measure();
    measuring = 1'b1;
    measured_cycles = 0;
    measured_renamed = 0;
    measured_reads = 0;
    measured_grants = 0;
    measured_groups = 0;
    measured_ready = 0;
    foreach (dst_counts[count])
      dst_counts[count] = 0;
  endtask

  // Measure rounds of 250 cycles, each with the counters read
  task automatic measure_rounds(int rounds);
    start_measure();
    for (int round = 0; round < rounds; round++) begin
      read_counters();
      wait_cycles(250);
    end
    measuring = 1'b0;
  endtask

  function automatic real per_cycle(int events);
    return real'(events) / measured_cycles;
  endfunction

  // Runs
  // Renames and reads are measured on groups in which three micro-ops in
  // four have a destination. Allocations are measured on groups of four
  // destinations once a group of one to three has left the destination count
  // off a multiple of four, so that the picked-tag buffer never holds a
  // multiple of four tags.
  task automatic test_workload(int size);
    string suffix = size == 3 ? "3" : "";
    real renamed;
    real reads;
    real four_renamed;
    real grants;
    int offset;
    int dsts_before;
    workload_traffic(size, 1'b1);
    wait_cycles(150);

    // Mixed destinations
    measure_rounds(6);
    renamed = per_cycle(measured_renamed);
    reads = per_cycle(measured_reads);
    $display("[%0d] mixed stream, %0d cycles: %.3f renames and %.3f reads per cycle", cycle, measured_cycles, renamed, reads);
    $display("[%0d] mixed stream groups with 0 to 4 destinations: %0d %0d %0d %0d %0d", cycle,
             dst_counts[0], dst_counts[1], dst_counts[2], dst_counts[3], dst_counts[4]);
    foreach (dst_counts[count])
      if (dst_counts[count] == 0)
        fail($sformatf("the mixed stream has no group of %0d destinations", count));

    // Four destinations after an offset
    mixed_dsts = 1'b0;
    do
      offset = $urandom_range(3, 1);
    while ((dsts_generated + offset) % SLOTS == 0);
    dst_plan.push_back(random_mask(offset));
    dsts_before = dsts_generated + offset;
    wait_cycles(30);
    measure_rounds(2);
    four_renamed = per_cycle(measured_renamed);
    grants = per_cycle(measured_grants);
    $display("[%0d] four-destination stream after %0d destinations (%0d past a multiple of four), %0d cycles: %.3f renames and %.3f allocations per cycle",
             cycle, dsts_before, dsts_before % SLOTS, measured_cycles, four_renamed, grants);

    // Figures
    $display("[%0d] rename%s_gps and reads%s_per_cycle come from the mixed stream, allocations%s_per_cycle from the four-destination stream",
             cycle, suffix, suffix, suffix);
    $display("FIGURE rename%s_gps %.3f", suffix, renamed / period_ns);
    $display("FIGURE reads%s_per_cycle %.3f", suffix, reads);
    $display("FIGURE allocations%s_per_cycle %.3f", suffix, grants);
    if (renamed < 4.0 || reads < 8.0)
      fail($sformatf("mixed stream sustains %.3f renames and %.3f reads per cycle, 4 and 8 are expected", renamed, reads));
    if (four_renamed < 4.0 || grants < 4.0)
      fail($sformatf("four-destination stream after an offset of %0d sustains %.3f renames and %.3f allocations per cycle, 4 and 4 are expected",
                     dsts_before % SLOTS, four_renamed, grants));
    drain();
  endtask

  // Present a few lead groups and then a steady body of groups, and check
  // that one group leaves on ren_ in every cycle with dec_ready high. Each
  // case starts from a full picked-tag buffer, which an empty flush refills.
  task automatic rate_case(string what, bit [3:0] lead[$], bit [3:0] body[$]);
    int start = cycle;
    int body_groups = 48;
    foreach (lead[index])
      dst_plan.push_back(lead[index]);
    for (int index = 0; index < body_groups; index++)
      dst_plan.push_back(body[index % body.size()]);
    dec_on = 1'b1;

    // Measure once eight body groups are taken
    while (dst_plan.size() > body_groups - 8 && cycle - start < 200)
      @(posedge clk);
    start_measure();
    wait_cycles(32);
    measuring = 1'b0;
    $display("[%0d] %s: %0d groups left on ren_ and dec_ready was high in %0d of %0d cycles",
             cycle, what, measured_groups, measured_ready, measured_cycles);
    if (measured_groups != measured_cycles || measured_ready != measured_cycles)
      fail($sformatf("%s: %0d groups left on ren_ and dec_ready was high in %0d of %0d cycles, one group and dec_ready high in every cycle are expected",
                     what, measured_groups, measured_ready, measured_cycles));

    // Refill the buffer
    dst_plan.delete();
    drain();
    flush_now(1'b1);
    wait_cycles(8);
  endtask

  task automatic test_rate();
    workload_traffic(0, 1'b0);
    dec_on = 1'b0;
    rate_case("four destinations", '{}, '{4'b1111});
    rate_case("a group with destinations 0111, then four destinations", '{4'b0111}, '{4'b1111});
    rate_case("one destination, then four destinations", '{4'b0100}, '{4'b1111});
    rate_case("two destinations, then four destinations", '{4'b1001}, '{4'b1111});
    rate_case("one and two destinations, then four destinations", '{4'b0001, 4'b0110}, '{4'b1111});
    rate_case("three destinations alone", '{}, '{4'b0111, 4'b1011, 4'b1101, 4'b1110});
    rate_case("no destination, then three destinations", '{4'b0000}, '{4'b1110});
    read_counters();
    read_levels();
    axi_wait();
  endtask

  task automatic test_random();
    random_traffic();
    for (int round = 0; round < 5; round++) begin
      read_counters();
      read_levels();
      wait_cycles(200);
      $display("[%0d] random round %0d: %0d renamed, %0d grants, %0d refusals, %0d reads, %0d replays",
               cycle, round, stat_renamed, stat_grants, stat_refusals, stat_reads, stat_replays);
      case (round)
        0: begin
          ret_on = 1'b0;
          port_percent = '{100, 90, 40, 10};
        end
        1: begin
          ret_on = 1'b1;
          flush_now();
          wait_cycles(6);
          read_levels();
          set_depth(4 + $urandom_range(12));
          axi_write(ADDR_RESERVE, 2);
        end
        2: begin
          ret_percent = 30;
          set_depth(16);
        end
        3: begin
          ret_percent = 75;
          port_percent = '{100, 100, 100, 100};
          set_depth(4);
          flush_now();
          probe_groups = 8;
          wait_cycles(6);
          read_levels();
          drain();
          read_levels();
          axi_wait();
          random_traffic();
        end
        default: ;
      endcase
    end
    drain();
    map_sweep();
  endtask

  // Count the index bit values that no read has seen through one tag's map
  // entry, written from one port
  function automatic int entry_missing(int tag, int port);
    int missing = 0;
    for (int position = 0; position < INDEX_BITS; position++)
      for (int value = 0; value < 2; value++)
        if (!map_seen[tag][port][position][value])
          missing++;
    return missing;
  endfunction

  // Count the index bit values not read back over every entry and port
  function automatic int map_missing(bit report = 1'b0);
    int missing = 0;
    int shown = 0;
    for (int tag = 0; tag < NUM_TAGS; tag++)
      for (int port = 0; port < PORTS; port++) begin
        int count = entry_missing(tag, port);
        if (report && count > 0 && shown < 16) begin
          $display("[%0d] tag %0d: %0d register index bit values from port %0d never read back", cycle, tag, count, port);
          shown++;
        end
        missing += count;
      end
    return missing;
  endfunction

  // Wait until the free queue has released every tag and register
  task automatic wait_released(string what, int start);
    while (model.release_queue.size() > 0) begin
      @(posedge clk);
      if (cycle - start > 1000) begin
        fail($sformatf("%s: the free queue did not empty", what));
        break;
      end
    end
    wait_cycles(2);
  endtask

  // Write back the oldest micro-ops that the banks can take above the
  // reserve, so that none is refused. Each result goes to the port on which
  // its tag misses the most index bit values, and each port takes its
  // results in random order, since the register that a bank gives out is
  // the implementation's choice. Every result is read back, then retired.
  task automatic sweep_phase(string what, int start);
    int depth = 0;
    int room[BANKS];
    int total = 0;
    int count = 0;
    int in_window = window.size();
    int remaining = 0;
    int order[$];
    bit queued[$];
    micro_op ops[$];
    micro_op lists[PORTS][$];

    // Size the phase from the free counts
    wait_released(what, start);
    for (int value = 0; value <= MAX_DEPTH; value++)
      if (model.depth_set[value])
        depth = value;
    for (int bank = 0; bank < BANKS; bank++) begin
      room[bank] = model.free_count[bank] > depth ? model.free_count[bank] - depth : 0;
      total += room[bank];
    end
    count = in_window < total ? in_window : total;
    if (count == 0) begin
      fail($sformatf("%s: no bank has a free register above the reserve", what));
      return;
    end

    // Steer each result to a port
    for (int position = 0; position < count; position++) begin
      ops.push_back(window[position]);
      order.push_back(position);
      queued.push_back(1'b0);
    end
    order.shuffle();
    foreach (order[index]) begin
      micro_op op = ops[order[index]];
      int first = $urandom_range(PORTS - 1);
      int best = -1;
      int best_missing = -1;
      for (int step = 0; step < PORTS; step++) begin
        int port = (first + step) % PORTS;
        if (room[port] > 0 && entry_missing(op.tag, port) > best_missing) begin
          best = port;
          best_missing = entry_missing(op.tag, port);
        end
      end
      op.wb_port = best;
      room[best]--;
      lists[best].push_back(op);
    end
    for (int port = 0; port < PORTS; port++)
      lists[port].shuffle();

    // Present the results, and queue a read of each one granted
    remaining = count;
    while (remaining > 0) begin
      for (int port = 0; port < PORTS; port++)
        if (lists[port].size() > 0)
          wb_force[port] = lists[port].pop_front();
      @(posedge clk);
      foreach (ops[position]) begin
        micro_op op = ops[position];
        if (queued[position] || op.at_port)
          continue;
        if (op.granted) begin
          sweep_reads.push_back(op);
          queued[position] = 1'b1;
          remaining--;
        end else if (op.refused) begin
          op.refused = 1'b0;
          lists[op.wb_port].push_back(op);
        end
      end
      if (cycle - start > 1000) begin
        fail($sformatf("%s: %0d results were not granted", what, remaining));
        return;
      end
    end

    // Read every result back, then retire the phase
    while (sweep_reads.size() > 0)
      @(posedge clk);
    wait_cycles(5);
    ret_on = 1'b1;
    while (window.size() > in_window - count && cycle - start < 1000)
      @(posedge clk);
    ret_on = 1'b0;
  endtask

  // Rename a destination for every free tag, then write back, read and
  // retire them in phases
  task automatic sweep_round(int round);
    bit has_dst[$];
    bit last[$];
    int start = cycle;
    string what = $sformatf("map sweep round %0d", round);
    wait_released(what, start);
    repeat (model.free_tags()) begin
      has_dst.push_back(1'b1);
      last.push_back(1'b1);
    end
    queue_program(has_dst, last, $urandom_range(ARCH_REGS - 1));
    wait_renamed(what, start);
    while (window.size() > 0 && cycle - start < 1000)
      sweep_phase(what, start);
    if (window.size() > 0)
      fail($sformatf("%s: %0d micro-ops did not retire", what, window.size()));
  endtask

  // Read every tag's map entry back with each value of every register index
  // bit, written from every port
  task automatic map_sweep();
    int values = NUM_TAGS * PORTS * INDEX_BITS * 2;
    traffic_off();
    wb_mode = WB_FORCED;
    iss_mode = ISS_SWEEP;
    ren_percent = 100;
    ret_percent = 100;
    ret_whole = 1'b0;
    set_depth(RESET_DEPTH);
    $display("[%0d] map sweep: %0d of %0d index bit values read back by random traffic", cycle, values - map_missing(), values);
    for (int round = 0; round < SWEEP_ROUNDS && map_missing() > 0; round++) begin
      sweep_round(round);
      $display("[%0d] map sweep round %0d: %0d index bit values not read back yet", cycle, round, map_missing());
    end
    if (map_missing(1'b1) > 0)
      fail($sformatf("%0d of %0d index bit values were never read back through the map", map_missing(), values));
    traffic_off();
  endtask

  // Drive the free counts to the given values with results outside the window
  task automatic fill_banks(int target[BANKS], ref int next);
    int start = cycle;
    while (1) begin
      bit done = 1'b1;
      for (int port = 0; port < PORTS; port++) begin
        int in_flight = 0;
        for (int ring = 0; ring < 3; ring++)
          if (wb_sent[(cycle - ring + RING) % RING][port] != null)
            in_flight++;
        if (model.free_count[port] - in_flight > target[port]) begin
          while (next < window.size() && !eligible(window[next], cycle + 1))
            next++;
          if (next < window.size())
            wb_force[port] = window[next++];
          done = 1'b0;
        end else if (in_flight > 0)
          done = 1'b0;
      end
      @(posedge clk);
      if (done)
        break;
      if (cycle - start > 400) begin
        fail("the banks did not reach their targets");
        break;
      end
    end
  endtask

  function automatic int results_in_flight(int port);
    int count = 0;
    for (int age = 0; age < 3; age++) begin
      micro_op op = wb_sent[ring(cycle - age)][port];
      if (op != null)
        if (op.at_port)
          count++;
    end
    return count;
  endfunction

  // Empty one bank with results outside the window and then the window,
  // retiring the head instruction whenever the window has nothing left
  task automatic empty_bank(int bank);
    int start = cycle;
    micro_op fresh = null;
    wb_mode = WB_FORCED;
    ret_on = 1'b0;
    ret_whole = 1'b1;
    wait_cycles(4);
    while (cycle - start < 400) begin
      micro_op pick = null;
      int free = model.free_count[bank] - results_in_flight(bank);
      if (free <= 0)
        break;
      foreach (window[position]) begin
        micro_op op = window[position];
        if (eligible(op, cycle + 1) && (free > RESET_DEPTH || head_distance(op) < RESET_DEPTH)) begin
          pick = op;
          break;
        end
      end
      ret_on = pick == null;
      if (pick != null)
        wb_force[bank] = pick;
      @(posedge clk);
    end
    ret_on = 1'b0;
    wait_cycles(4);
    foreach (window[position])
      if (eligible(window[position], cycle + 1) && !window[position].refused) begin
        fresh = window[position];
        break;
      end
    $display("[%0d] bank %0d emptied to %0d free registers", cycle, bank, model.free_count[bank]);
    if (fresh != null) begin
      wb_force[bank] = fresh;
      wait_cycles(4);
    end
    wb_mode = WB_RANDOM;
    ret_on = 1'b1;
    wait_cycles(40);
  endtask

  // Hold a raise to 16 with free counts that back only 15 registers
  task automatic raise_edge(int low_bank);
    int next = 16;
    int target[BANKS] = '{5, 5, 5, 5};
    int start;
    target[low_bank] = 4;
    set_depth(RESET_DEPTH);
    traffic_off();
    core_reset(10);
    wait_cycles(8);
    dec_on = 1'b1;
    gen_mode = GEN_MULTI;
    instr_size = 4;
    wb_mode = WB_FORCED;
    iss_mode = ISS_RANDOM;
    start = cycle;
    while (window.size() < NUM_TAGS - 32 && cycle - start < 300)
      @(posedge clk);
    dec_on = 1'b0;
    wait_cycles(8);
    fill_banks(target, next);
    wait_cycles(4);
    set_depth(16);
    wait_cycles(16);
    axi_read(ADDR_BANK_FREE);
    axi_read(ADDR_RESERVE_ACTIVE);
    axi_wait();
    $display("[%0d] free counts %0d %0d %0d %0d with 16 written, effective depth %0d", cycle,
             model.free_count[0], model.free_count[1], model.free_count[2], model.free_count[3], last_read_data);
  endtask

  task automatic test_reserve();
    int next = 16;
    int target[BANKS] = '{5, 5, 5, 4};
    micro_op held[$];

    // Rename a long run of four-destination instructions, with nothing retired
    dec_on = 1'b1;
    gen_mode = GEN_MULTI;
    instr_size = 4;
    garbage = 1'b0;
    wb_mode = WB_FORCED;
    iss_mode = ISS_RANDOM;
    iss_percent = 50;
    ret_on = 1'b0;
    while (window.size() < NUM_TAGS - 32)
      @(posedge clk);
    dec_on = 1'b0;
    wait_cycles(8);
    $display("[%0d] %0d micro-ops renamed, free counts %0d %0d %0d %0d", cycle, window.size(),
             model.free_count[0], model.free_count[1], model.free_count[2], model.free_count[3]);

    // Take banks 0 to 2 down to 5 and bank 3 down to 1
    fill_banks(target, next);
    for (int position = 0; position < 3; position++) begin
      wb_force[3] = window[position];
      wait_cycles(3);
    end
    wait_cycles(4);
    $display("[%0d] free counts %0d %0d %0d %0d, raising the written depth to 16", cycle,
             model.free_count[0], model.free_count[1], model.free_count[2], model.free_count[3]);
    axi_read(ADDR_BANK_FREE);
    set_depth(16);
    wait_cycles(20);
    axi_read(ADDR_RESERVE_ACTIVE);
    axi_wait();
    if (last_read_data != RESET_DEPTH)
      fail($sformatf("the effective depth rose to %0d with free counts 5 5 5 1", last_read_data));

    // Three grants in one cycle, the raise must still wait
    for (int port = 0; port < 3; port++)
      wb_force[port] = window[next++];
    wait_cycles(4);
    wb_force[0] = window[5];
    wait_cycles(4);
    axi_read(ADDR_BANK_FREE);
    axi_read(ADDR_RESERVE_ACTIVE);
    axi_wait();
    $display("[%0d] free counts %0d %0d %0d %0d, effective depth %0d", cycle,
             model.free_count[0], model.free_count[1], model.free_count[2], model.free_count[3], last_read_data);

    // Serve the window only, and retire, until the raise happens
    wb_mode = WB_RANDOM;
    wb_percent = 100;
    wb_window_limit = 4;
    ret_on = 1'b1;
    ret_whole = 1'b1;
    begin
      int start = cycle;
      while (model.depth_set != (1 << 16) && cycle - start < 600)
        @(posedge clk);
      $display("[%0d] effective depth raised to 16, free counts %0d %0d %0d %0d", cycle,
               model.free_count[0], model.free_count[1], model.free_count[2], model.free_count[3]);
    end
    wait_cycles(10);
    axi_read(ADDR_RESERVE_ACTIVE);
    axi_wait();

    // Hold every bank at the reserve, first at depth 16 and then at 4
    wb_window_limit = 256;
    dec_on = 1'b1;
    for (int phase = 0; phase < 2; phase++) begin
      int depth = phase == 0 ? 16 : RESET_DEPTH;
      int retired = stat_short_retired;
      if (phase == 1)
        set_depth(RESET_DEPTH);
      for (int step = 0; step < 500; step++) begin
        bit short = 1'b1;
        if (step == 250) begin
          flush_now();
          wait_cycles(6);
          read_levels();
        end
        for (int bank = 0; bank < BANKS; bank++)
          if (model.free_count[bank] > depth)
            short = 1'b0;
        ret_on = short;
        @(posedge clk);
      end
      read_levels();
      read_counters();
      $display("[%0d] reserve %0d: %0d grants, %0d refusals, %0d cycles with every bank short",
               cycle, depth, stat_grants, stat_refusals, stat_short_cycles);
      $display("[%0d] reserve %0d: %0d instructions with two or more destinations retired while every bank was short",
               cycle, depth, stat_short_retired - retired);
      if (stat_short_retired == retired)
        fail($sformatf("no instruction with two or more destinations retired while every bank was short at depth %0d", depth));
    end

    // Empty every bank, then restore the free lists with a flush
    ret_whole = 1'b1;
    for (int bank = 0; bank < BANKS; bank++)
      empty_bank(bank);
    flush_now();
    wait_cycles(6);
    read_levels();
    axi_wait();

    // Free counts one short of backing the raise, low in bank 3 and then in bank 0
    raise_edge(3);
    raise_edge(0);
    drain();
  endtask

  // Retire beats of every shape in random traffic, then check the committed
  // map through the counters, a flush, later renames and reads of its tags
  task automatic retire_shapes();
    int start = cycle;
    random_traffic();
    dec_percent = 70;
    ret_percent = 100;
    ret_noise = 1'b1;
    shape_on = 1'b1;
    while ((shape_missing() > 0 || cycle - start < 400) && cycle - start < 3000) begin
      wait_cycles(1);
      if ((cycle - start) % 250 == 0)
        $display("[%0d] retire shapes: %0d beats, %0d shapes missing", cycle, stat_shaped_beats, shape_missing());
    end
    if (shape_missing(1'b1) > 0)
      fail($sformatf("%0d retire beat shapes were not presented", shape_missing()));
    $display("[%0d] every retire beat shape presented in %0d beats, draining", cycle, stat_shaped_beats);
    drain();

    // Check retired micro-ops, free counts and free tags while idle
    read_counters();
    read_levels();
    axi_wait();

    // Restore the committed map and read back the tag of every register
    // Read the levels only once the whole read window lies after recovery
    flush_now(1'b1);
    wait_cycles(12);
    read_levels();
    axi_wait();
    traffic_off();
    committed_known = 0;
    for (int arch = 0; arch < ARCH_REGS; arch++)
      committed_reads.push_back(arch);
    iss_mode = ISS_COMMITTED;
    while (committed_reads.size() > 0)
      @(posedge clk);
    iss_mode = ISS_OFF;
    wait_cycles(6);
    $display("[%0d] committed tags of %0d registers read back, %0d with known values", cycle, ARCH_REGS, committed_known);

    // Rename against the restored map and retire
    dec_on = 1'b1;
    probe_groups = 8;
    while (probe_groups > 0)
      @(posedge clk);
    ret_on = 1'b1;
    drain();
    read_counters();
    read_levels();
    axi_wait();
    shape_on = 1'b0;
    ret_noise = 1'b0;
  endtask

  task automatic test_flush();
    retire_shapes();
    random_traffic();
    dec_percent = 100;
    ren_percent = 100;
    ret_percent = 85;
    for (int round = 0; round < 7; round++) begin
      wait_cycles(120);
      case (round)
        1: begin
          ren_percent = 0;
          wait_cycles(12);
        end
        2: begin
          ret_whole = 1'b1;
          ret_on = 1'b0;
          wait_cycles(30);
        end
        3: retire_partial();
        5: begin
          int start = cycle;
          ret_on = 1'b0;
          while (model.raise_allowed(16) && cycle - start < 300)
            @(posedge clk);
          ret_whole = 1'b1;
          set_depth(16);
          wait_cycles(10);
          $display("[%0d] raise to 16 pending, free counts %0d %0d %0d %0d", cycle,
                   model.free_count[0], model.free_count[1], model.free_count[2], model.free_count[3]);
        end
        default: begin
          ret_whole = 1'b1;
          wait_cycles(3);
        end
      endcase
      $display("[%0d] flush %0d with %0d micro-ops in flight and %0d groups taken", cycle, round, window.size(), accepted.size());
      flush_now(round == 3);
      if (round == 4)
        flush_now();
      if (round == 5) begin
        axi_read(ADDR_RESERVE_ACTIVE);
        axi_wait();
        if (last_read_data != 16)
          fail($sformatf("RESERVE_ACTIVE reads %0d after the flush recovery, the pending raise to 16 must be taken", last_read_data));
        set_depth(RESET_DEPTH);
      end
      ren_percent = 100;
      ret_on = 1'b1;
      ret_whole = 1'b0;
      probe_groups = 8;
      wait_cycles(4);
      read_levels();
      read_counters();
    end
    traffic_off();
    flush_now();
    read_levels();
    read_counters();
    drain();
    place_sweep();
  endtask

  // Queue micro-ops for decode in full groups, with destinations that
  // take the registers in turn
  function automatic void queue_program(bit has_dst[$], bit last[$], int first_reg);
    int next_reg = first_reg;
    decode_group group = null;
    foreach (has_dst[position]) begin
      int slot = position % SLOTS;
      if (slot == 0) begin
        group = new();
        group.id = group_count++;
        script.push_back(group);
      end
      group.uop_valid[slot] = 1'b1;
      group.last[slot] = last[position];
      if (has_dst[position]) begin
        group.dst_valid[slot] = 1'b1;
        group.dst[slot] = next_reg;
        next_reg = (next_reg + 1) % ARCH_REGS;
      end
      for (int source = 0; source < 2; source++) begin
        group.src_valid[slot][source] = chance(50);
        group.src[slot][source] = group.src_valid[slot][source] ? $urandom_range(ARCH_REGS - 1) : 0;
      end
    end
  endfunction

  function automatic int tags_missing(int first, int last);
    int missing = 0;
    for (int place = first; place <= last; place++)
      for (int tag = 0; tag < NUM_TAGS; tag++)
        missing += !tag_place_seen[tag][place];
    return missing;
  endfunction

  function automatic int registers_missing(int first, int last, int bank);
    int missing = 0;
    for (int place = first; place <= last; place++)
      for (int index = 0; index < BANK_REGS; index++)
        missing += !reg_place_seen[reg_of(bank, index)][place];
    return missing;
  endfunction

  function automatic int places_missing(bit report = 1'b0);
    int missing = 0;
    for (int place = 0; place < PLACES; place++) begin
      int tags = tags_missing(place, place);
      int registers = 0;
      for (int bank = 0; bank < BANKS; bank++)
        registers += registers_missing(place, place, bank);
      if (report && tags + registers > 0)
        $display("[%0d] place %0d: %0d tags and %0d registers not committed from it before a flush",
                 cycle, place, tags, registers);
      missing += tags + registers;
    end
    return missing;
  endfunction

  // Note the tags and registers that the flush restores as committed from each place
  function automatic void note_places();
    for (int arch = 0; arch < ARCH_REGS; arch++) begin
      micro_op op = model.commit_op[arch];
      if (op == null)
        continue;
      if (op.place >= 0) begin
        tag_place_seen[op.tag][op.place] = 1'b1;
        reg_place_seen[op.reg_id][op.place] = 1'b1;
      end
    end
  endfunction

  // Retire the micro-ops up to the first parked one, then restore with an
  // empty flush beat and check the free lists
  task automatic retire_and_restore(bit held, string what, int start);
    ret_hold = held;
    ret_whole = !held;
    ret_on = 1'b1;
    while (window.size() > 0 && !window[0].parked) begin
      @(posedge clk);
      if (cycle - start > 800) begin
        fail($sformatf("%s did not retire, %0d micro-ops in flight", what, window.size()));
        break;
      end
    end
    wb_mode = WB_OFF;
    ret_on = 1'b0;
    ret_hold = 1'b0;
    ret_whole = 1'b0;
    flush_now(1'b1);
    note_places();
    wait_cycles(12);
    read_levels();
    axi_wait();
  endtask

  task automatic wait_renamed(string what, int start);
    while (script.size() > 0 || present(presented) || accepted.size() > 0) begin
      @(posedge clk);
      if (cycle - start > 400) begin
        fail($sformatf("%s did not rename its instructions", what));
        break;
      end
    end
  endtask

  // Commit every register of a bank from one place. Each of 32
  // four-micro-op instructions has one destination, at the place, and
  // together they write every register once. Their results go to the bank
  // youngest first, so that it hands out all its free registers, the last
  // four to the oldest micro-ops under the reserve. A result that finds the
  // bank empty moves to another bank but never to the next round's, so that
  // bank starts with no committed register and all 32 free.
  task automatic register_round(int bank, int place);
    bit held = place < HELD;
    int offset = held ? place : place - HELD;
    bit has_dst[$];
    bit last[$];
    int start = cycle;
    string what = $sformatf("register round of bank %0d at place %0d", bank, place);
    for (int arch = 0; arch < ARCH_REGS; arch++)
      for (int position = 0; position < SLOTS; position++) begin
        has_dst.push_back(position == offset);
        last.push_back(position == SLOTS - 1);
      end
    queue_program(has_dst, last, $urandom_range(ARCH_REGS - 1));
    wait_renamed(what, start);
    foreach (window[position])
      window[position].wb_port = bank;
    wb_mode = WB_STEERED;
    wb_avoid = (bank + 1) % BANKS;
    retire_and_restore(held, what, start);
    wb_avoid = -1;
    $display("[%0d] %s: %0d of its registers committed from the place, %0d places missing", cycle, what,
             BANK_REGS - registers_missing(place, place, bank), places_missing());
  endtask

  // Commit tags from several places. A round renames destinations for every
  // free tag, writing the registers in turn, so any 32 destinations in a row
  // are the last writers of their registers. It retires the prefix whose
  // last 32 destinations add the most new tag places and flushes the rest.
  // Held rounds put destinations in the held places of four-micro-op
  // instructions, and whole rounds retire one four-micro-op instruction a
  // beat, each with four destinations.
  task automatic tag_round(int round);
    bit held = tags_missing(0, HELD - 1) >= tags_missing(HELD, PLACES - 1);
    int width = held ? HELD : SLOTS;
    int lead = $urandom_range(width - 1);
    bit has_dst[$];
    bit last[$];
    int total = 0;
    int place = 0;
    micro_op batch[$];
    int places[$];
    int ends[$];
    int best_end = 0;
    int best_gain = -1;
    int start = cycle;
    string what = $sformatf("tag round %0d", round);

    // Rename destinations for every free tag, with nothing retired. The
    // first instruction starts at a random place.
    while (total < NUM_TAGS - ARCH_REGS) begin
      bit with_dst = place >= lead;
      bit closing = place == width - 1 || total + with_dst == NUM_TAGS - ARCH_REGS;
      has_dst.push_back(with_dst);
      last.push_back(!held && closing);
      total += with_dst;
      place++;
      if (held && closing) begin
        has_dst.push_back(1'b0);
        last.push_back(1'b1);
      end
      if (closing) begin
        lead = 0;
        place = 0;
      end
    end
    queue_program(has_dst, last, $urandom_range(ARCH_REGS - 1));
    wait_renamed(what, start);

    // Pick the prefix to retire
    foreach (window[position]) begin
      if (window[position].has_dst) begin
        batch.push_back(window[position]);
        places.push_back(held ? place : HELD + place);
      end
      place = window[position].last ? 0 : place + 1;
      if (window[position].last)
        ends.push_back(batch.size());
    end
    foreach (ends[instruction]) begin
      int gain = 0;
      int first = ends[instruction] > ARCH_REGS ? ends[instruction] - ARCH_REGS : 0;
      for (int position = first; position < ends[instruction]; position++)
        gain += !tag_place_seen[batch[position].tag][places[position]];
      if (gain > best_gain) begin
        best_gain = gain;
        best_end = ends[instruction];
      end
    end

    // Retire everything when no prefix adds a place, so that the next round
    // starts with the first tags handed out in this one free
    if (best_gain == 0)
      best_end = ends[ends.size() - 1];
    foreach (batch[position])
      batch[position].parked = position >= best_end;
    wb_mode = WB_RANDOM;
    retire_and_restore(held, what, start);
    $display("[%0d] %s (%s): %0d destinations retired for %0d new tag places, %0d places missing",
             cycle, what, held ? "held" : "whole", best_end, best_gain, places_missing());
  endtask

  // Commit every tag and every register from each place, then flush and
  // check the restored free lists
  task automatic place_sweep();
    traffic_off();
    wb_percent = 100;
    wb_window_limit = 256;
    port_percent = '{100, 100, 100, 100};
    ret_percent = 100;
    ret_gaps = 1'b1;
    for (int pass = 0; pass < 2; pass++)
      for (int place = 0; place < PLACES; place++)
        for (int bank = 0; bank < BANKS; bank++)
          if (registers_missing(place, place, bank) > 0)
            register_round(bank, place);
    for (int round = 0; round < 100 && tags_missing(0, PLACES - 1) > 0; round++)
      tag_round(round);
    ret_gaps = 1'b0;
    if (places_missing(1'b1) > 0)
      fail($sformatf("%0d tag and register places were not committed before a flush", places_missing()));
  endtask

  task automatic test_reset_core();
    set_depth(8);
    random_traffic();
    wait_cycles(300);
    read_counters();
    axi_wait();
    axi_read(ADDR_COUNTERS);
    core_reset_busy(12);
    axi_read(ADDR_BANK_FREE);
    axi_read(ADDR_COUNTERS + 4 * EV_DECODED);
    probe_groups = 8;
    wait_cycles(40);
    read_levels();
    read_counters();
    axi_wait();
    flush_now();
    probe_groups = 8;
    wait_cycles(300);
    core_reset_busy(9);
    wait_cycles(200);
    read_levels();
    read_counters();
    drain();
    check_edges('{"rst_n decode in the first cycle of reset", "rst_n decode in the first ready cycle after reset",
                  "rst_n AXI4-Lite in the first cycle of reset", "rst_n AXI4-Lite in the first ready cycle after reset",
                  "rst_n writeback in the first cycle of reset", "rst_n retire in the first cycle of reset",
                  "rst_n operand read in the first cycle of reset"});
  endtask

  task automatic test_reset_axi();
    set_depth(12);
    random_traffic();
    ret_percent = 40;
    wait_cycles(300);
    read_levels();
    axi_wait();
    axi_read(ADDR_RESERVE);
    aresetn_next = 1'b0;
    wait_cycles(20);
    aresetn_next = 1'b1;
    wait_cycles(1);
    axi_read(ADDR_RESERVE);
    axi_read(ADDR_RESERVE_ACTIVE);
    axi_wait();
    if (last_read_data != RESET_DEPTH)
      fail($sformatf("RESERVE_ACTIVE reads %0d after aresetn, the effective depth must follow the written depth to 4", last_read_data));
    read_counters();
    wait_cycles(300);
    read_levels();
    read_counters();
    drain();
    check_edges('{"aresetn AXI4-Lite in the first cycle of reset", "aresetn AXI4-Lite in the first ready cycle after reset"});
  endtask

  // Assert rst_n again one, two and three cycles after a release. The clk
  // logic runs from the cycle after edge 1 of the release until edge 4 of
  // the new assertion, and decides reads and results in their cycle 1.
  task automatic test_reset_again();
    traffic_off();
    wait_cycles(8);
    for (int gap = 1; gap <= 3; gap++) begin
      string what = $sformatf("rst_n inactive for %0d cycles", gap);
      string read_misses = "";
      string result_misses = "";
      int release_at;
      int again_at;
      int final_at;
      int served = 0;
      int replays = 0;
      int grants = 0;
      int refusals = 0;

      if (gap == 1)
        what = "rst_n inactive for 1 cycle";

      // Reset and release
      rst_n_next = 1'b0;
      wait_cycles(10);
      rst_n_next = 1'b1;
      release_at = cycle + 1;
      again_at = release_at + gap;

      // Plan a fresh reset tag for every result
      // Port 0 alone covers the two cycles whose results are refused, so
      // that the 31 tags last.
      again_ports.delete();
      again_tags.delete();
      again_answers.delete();
      again_results.delete();
      again_cycles.delete();
      for (int arch = 0; arch < ARCH_REGS; arch++)
        if (arch != AGAIN_TAG)
          again_tags.push_back(arch);
      again_tags.shuffle();
      for (int c = release_at; c <= again_at + 4; c++)
        again_ports[c] = c == release_at || c == again_at + 4 ? 1 : PORTS;
      again_on = 1'b1;

      // Assert again
      wait_cycles(gap);
      rst_n_next = 1'b0;
      wait_cycles(10);
      rst_n_next = 1'b1;
      final_at = cycle + 1;
      wait_cycles(12);
      again_on = 1'b0;
      if (core_high_before != release_at || core_low != again_at || core_high != final_at)
        fail($sformatf("%s: rst_n rose in cycle %0d, fell in %0d and rose in %0d, planned %0d, %0d and %0d",
                       what, core_high_before, core_low, core_high, release_at, again_at, final_at));

      // Compare every answer with the table
      foreach (again_answers[presented]) begin
        int decided = presented + 1;
        bit running = (decided >= release_at + 2 && decided <= again_at + 4) || decided >= final_at + 2;
        bit [1:0] answer = again_answers[presented];
        string word = "replayed";
        if (answer == 2'b10)
          word = "served";
        served += answer == 2'b10;
        replays += answer == 2'b01;
        if (answer != {running, !running})
          read_misses = {read_misses, $sformatf(" %0d %s,", presented - release_at, word)};
      end
      foreach (again_results[index]) begin
        micro_op op = again_results[index];
        int decided = again_cycles[index] + 1;
        bit running = decided >= release_at + 2 && decided <= again_at + 4;
        string word = "refused";
        if (op.granted)
          word = "granted";
        grants += op.granted;
        refusals += op.refused;
        if (op.granted != running || op.refused == running)
          result_misses = {result_misses, $sformatf(" %0d on port %0d %s,", again_cycles[index] - release_at, op.wb_port, word)};
      end
      $display("[%0d] %s: the clk logic runs from cycle 2 to %0d after the release, %0d reads of tag %0d served and %0d replayed, %0d results granted and %0d refused",
               cycle, what, gap + 4, served, AGAIN_TAG, replays, grants, refusals);
      if (read_misses != "")
        fail($sformatf("%s: reads of tag %0d answered against the table, by cycles after the release:%s",
                       what, AGAIN_TAG, read_misses.substr(0, read_misses.len() - 2)));
      if (result_misses != "")
        fail($sformatf("%s: results answered against the table, by cycles after the release:%s",
                       what, result_misses.substr(0, result_misses.len() - 2)));
    end

    // Rename and retire after the last release
    random_traffic();
    wait_cycles(150);
    read_levels();
    read_counters();
    drain();
  endtask

  // Read one register alone and compare it with the value that the interface gives
  task automatic expect_register(bit [11:0] addr, int value, string name);
    axi_read(addr);
    axi_wait();
    $display("[%0d] %s reads %0d", cycle, name, last_read_data);
    if (last_read_data != value)
      fail($sformatf("%s reads %0d, %0d is expected", name, last_read_data, value));
  endtask

  // Check the last RESERVE read, taken with a write, against the depth from before the write
  task automatic check_paired_read(string what, int expected);
    $display("[%0d] %s: RESERVE read taken at the edge ending cycle %0d reads %0d", cycle, what, last_read_edge, last_read_data);
    if (last_read_data != expected)
      fail($sformatf("%s: RESERVE reads %0d, %0d is expected", what, last_read_data, expected));
  endtask

  // Number of the aclk edge of the aresetn release that ends a clk cycle
  function automatic int axi_release_edge(int t);
    return (t - axi_high - 1) / 2;
  endfunction

  // Keep every port busy through two core resets: results, reads and beats
  // in every cycle of the entry and release windows, a group held on dec_
  // and AXI4-Lite reads held on axi_ar
  task automatic test_reset_core_traffic();
    set_depth(8);
    random_traffic();
    reset_ports = RESET_PORTS_WINDOW;
    for (int round = 0; round < 2; round++) begin
      wait_cycles(250);
      read_counters();
      axi_wait();
      $display("[%0d] core reset %0d with every port busy", cycle, round);
      core_reset_busy(round == 0 ? 12 : 9);
      wait_cycles(30);
      $display("[%0d] core reset %0d released: %0d grants, %0d refusals, %0d reads, %0d replays so far",
               cycle, round, stat_grants, stat_refusals, stat_reads, stat_replays);
      read_levels();
      read_counters();
      axi_wait();
    end
    reset_ports = RESET_PORTS_OFF;
    wait_cycles(150);
    read_levels();
    read_counters();
    drain();
    check_presented('{"rst_n results in the first refused cycle", "rst_n results in the last refused cycle",
                      "rst_n results in the first cycle decided after release",
                      "rst_n operand reads in the first replayed cycle", "rst_n operand reads in the last replayed cycle",
                      "rst_n operand reads in the first cycle decided after release",
                      "rst_n retire beats in the first ignored cycle", "rst_n retire beats in the last ignored cycle",
                      "rst_n retire beats in the first cycle taken after release"});
  endtask

  // Present on every port in the first cycle that the release lets it take:
  // results and reads from the last cycle of reset on, an ignored beat and
  // then the first beat taken, a group held on dec_ and an AXI4-Lite write
  // with a read of the same register. The second round's first beat is a
  // flush.
  task automatic test_reset_core_first();
    int kept = 10;
    set_depth(kept);
    random_traffic();
    wait_cycles(150);
    traffic_off();
    ren_percent = 100;
    reset_ports = RESET_PORTS_RELEASE;
    for (int round = 0; round < 2; round++) begin
      int start = cycle;
      bit has_dst[$] = '{1'b1, 1'b1, 1'b1, 1'b1};
      bit last[$] = '{1'b0, 1'b1, 1'b0, 1'b1};
      decode_group group = null;
      string first_beat = "one micro-op";
      release_flush = round == 1;
      if (release_flush)
        first_beat = "a flush";

      // Queue the group and the AXI4-Lite pair once the ports are held low
      rst_n_next = 1'b0;
      wait_cycles(6);
      queue_program(has_dst, last, $urandom_range(ARCH_REGS - 1));
      group = script[0];
      if (round == 0) begin
        axi_write(ADDR_RESERVE, 12, 4'b1111, 0, 0, 1'b1);
        axi_read(ADDR_RESERVE);
      end
      wait_cycles(6);
      rst_n_next = 1'b1;
      wait_renamed($sformatf("first group after core reset %0d", round), start);
      axi_wait();
      wait_cycles(8);
      $display("[%0d] round %0d: group %0d taken on dec_ %0d cycles after rst_n rose, first beat %s", cycle, round,
               group.id, group.accept_cycle - core_high, first_beat);

      // Results of the reset tags
      for (int port = 0; port < PORTS; port++)
        foreach (reset_results[port][index]) begin
          micro_op op = reset_results[port][index];
          if (op.granted)
            $display("[%0d] port %0d: tag %0d granted register %0d, decided %0d cycles after rst_n rose",
                     cycle, port, op.tag, op.reg_id, op.grant_cycle - core_high);
          else
            fail($sformatf("port %0d: the result of tag %0d was never granted after the core reset", port, op.tag));
        end

      if (round == 0) begin
        $display("[%0d] AXI4-Lite write address and data taken at clk edges %0d and %0d of the release", cycle,
                 aw_edge - core_high, w_edge - core_high);
        check_paired_read("first access after rst_n, the written depth is kept", kept);

        // Read the written tags back through the map
        committed_known = 0;
        for (int port = 0; port < PORTS; port++)
          foreach (reset_results[port][index])
            committed_reads.push_back(reset_results[port][index].dst);
        iss_mode = ISS_COMMITTED;
        while (committed_reads.size() > 0)
          @(posedge clk);
        iss_mode = ISS_OFF;
        wait_cycles(6);
        $display("[%0d] %0d written reset tags read back with their values", cycle, committed_known);
        if (committed_known != 2 * PORTS)
          fail($sformatf("%0d of %0d written reset tags were read back", committed_known, 2 * PORTS));
        expect_register(ADDR_RESERVE, 12, "RESERVE");
        expect_register(ADDR_COUNTERS + 4 * EV_RETIRED, 1, "RETIRED_UOPS");
        expect_register(ADDR_COUNTERS + 4 * EV_FLUSHES, 0, "FLUSHES");
      end else begin
        expect_register(ADDR_COUNTERS + 4 * EV_RETIRED, 0, "RETIRED_UOPS");
        expect_register(ADDR_COUNTERS + 4 * EV_FLUSHES, 1, "FLUSHES");
      end
      read_levels();
      read_counters();
      axi_wait();
    end
    reset_ports = RESET_PORTS_OFF;
    release_flush = 1'b0;
    check_presented('{"rst_n results in the last refused cycle", "rst_n results in the first cycle decided after release",
                      "rst_n operand reads in the last replayed cycle",
                      "rst_n operand reads in the first cycle decided after release",
                      "rst_n retire beats in the last ignored cycle",
                      "rst_n retire beats in the first cycle taken after release"});
  endtask

  // Hold aresetn low while the clk side carries traffic, and return once the
  // master may present again
  task automatic axi_reset_traffic(int length);
    int renamed = stat_renamed;
    int grants = stat_grants;
    int reads = stat_reads;
    int retired = stat_retired;
    aresetn_next = 1'b0;
    wait_cycles(length);
    aresetn_next = 1'b1;
    $display("[%0d] aresetn low for %0d cycles: %0d micro-ops renamed, %0d grants, %0d reads and %0d retired meanwhile",
             cycle, length, stat_renamed - renamed, stat_grants - grants, stat_reads - reads, stat_retired - retired);
    if (stat_renamed == renamed || stat_grants == grants || stat_reads == reads || stat_retired == retired)
      fail("the clk side stopped while aresetn was low");
    while (!aresetn || cycle < axi_high + 1)
      @(posedge clk);
  endtask

  // Take one half of a RESERVE write, then enter a reset with the other half
  // held back. After an AXI4-Lite reset the first access presents the other
  // half first, so a half that the slave kept would complete it early.
  task automatic half_write_reset(bit core, bit address_first, int value, int next_value = 0);
    int start = cycle;
    string half = "data";
    string other = "address";
    string which = "AXI4-Lite";
    if (address_first) begin
      half = "address";
      other = "data";
    end
    if (core)
      which = "core";
    axi_wait();
    axi_write(ADDR_RESERVE, value, 4'b1111, address_first ? 0 : 5, address_first ? 5 : 0);
    do
      @(posedge clk);
    while (!(write_busy && (aw_done || w_done)) && cycle - start < 100);
    if (aw_done && w_done)
      fail($sformatf("both halves of the write were taken before the %s reset", which));
    $display("[%0d] write %s of RESERVE %0d taken, the other half held back through the %s reset", cycle, half, value, which);

    if (core) begin
      core_reset(12);
      axi_wait();
      $display("[%0d] write completed at clk edge %0d of the release", cycle, (aw_edge > w_edge ? aw_edge : w_edge) - core_high);
      expect_register(ADDR_RESERVE, value, "RESERVE after the core reset");
      return;
    end

    axi_reset_traffic(24);
    axi_write(ADDR_RESERVE, next_value, 4'b1111, address_first ? 4 : 0, address_first ? 0 : 4, 1'b1);
    axi_read(ADDR_RESERVE);
    axi_wait();
    $display("[%0d] first write after aresetn: %s taken at aclk edge %0d of the release", cycle,
             other, axi_release_edge(address_first ? w_edge : aw_edge));
    check_paired_read("first access after aresetn, the written depth is reset", RESET_DEPTH);
    expect_register(ADDR_RESERVE, next_value, "RESERVE after the AXI4-Lite reset");
  endtask

  // Leave a write response, a read response or both waiting
  task automatic leave_responses(bit write, bit read, bit [11:0] read_addr, int value);
    int start = cycle;
    axi_wait();
    hold_bready = write;
    hold_rready = read;
    if (write)
      axi_write(ADDR_RESERVE, value, 4'b1111, 0, 0, read);
    if (read)
      axi_read(read_addr);
    do
      @(posedge clk);
    while (!((b_wait || !write) && (reads_waiting.size() > 0 || !read)) && cycle - start < 100);
    wait_cycles(2);
  endtask

  // Write and read RESERVE first after an AXI4-Lite reset
  task automatic first_after_axi_reset(int value);
    hold_bready = 1'b0;
    hold_rready = 1'b0;
    axi_write(ADDR_RESERVE, value, 4'b1111, 0, 0, 1'b1);
    axi_read(ADDR_RESERVE);
    axi_wait();
    $display("[%0d] first write after aresetn taken at aclk edge %0d of the release", cycle, axi_release_edge(w_edge));
    check_paired_read("first access after aresetn, the written depth is reset", RESET_DEPTH);
    expect_register(ADDR_RESERVE, value, "RESERVE after the AXI4-Lite reset");
  endtask

  // Leave a write response and a read response waiting, then enter a reset.
  // Through a core reset the write response is taken while the logic is
  // held and the read response after the release.
  task automatic responses_reset(bit core, int value, int next_value = 0);
    int taken = -1;
    bit withdrawn = 1'b0;
    leave_responses(1'b1, 1'b1, ADDR_RESERVE, value);
    if (core)
      $display("[%0d] write and read responses waiting, entering a core reset", cycle);
    else
      $display("[%0d] write and read responses waiting, entering an AXI4-Lite reset", cycle);

    if (!core) begin
      axi_reset_traffic(24);
      first_after_axi_reset(next_value);
      return;
    end

    // Sample at falling edges, where the outputs of the last rising edge have settled
    rst_n_next = 1'b0;
    for (int step = 0; step < 30; step++) begin
      @(negedge clk);
      if (!withdrawn && ((b_wait && !axi_bvalid) || (reads_waiting.size() > 0 && !axi_rvalid))) begin
        fail($sformatf("a response waiting on axi_b or axi_r was withdrawn in the cycle after clk edge %0d of the reset", cycle - core_low));
        withdrawn = 1'b1;
      end
      if (taken < 0 && !b_wait)
        taken = cycle;
      if (step == 10)
        hold_bready = 1'b0;
      if (step == 12)
        rst_n_next = 1'b1;
      if (step == 24)
        hold_rready = 1'b0;
    end
    axi_wait();
    $display("[%0d] write response taken at clk edge %0d of the reset", cycle, taken - core_low);
    check_paired_read("read response held through the core reset", depth_before(last_read_edge));
    expect_register(ADDR_RESERVE, value, "RESERVE after the core reset");
  endtask

  // AXI4-Lite transfers across each reset: half writes and waiting
  // responses, kept by the slave through a core reset and dropped by an
  // AXI4-Lite reset, with clk traffic running throughout
  task automatic test_reset_axi_traffic();
    set_depth(8);
    random_traffic();
    wait_cycles(150);

    // Core reset
    half_write_reset(1'b1, 1'b1, 11);
    wait_cycles(40);
    half_write_reset(1'b1, 1'b0, 9);
    wait_cycles(40);
    responses_reset(1'b1, 13);
    wait_cycles(40);

    // AXI4-Lite reset
    half_write_reset(1'b0, 1'b1, 10, 6);
    wait_cycles(40);
    half_write_reset(1'b0, 1'b0, 14, 5);
    wait_cycles(40);
    responses_reset(1'b0, 15, 7);
    wait_cycles(100);

    read_levels();
    read_counters();
    axi_wait();
    drain();
    check_edges('{"rst_n AXI4-Lite in the first ready cycle after reset", "aresetn AXI4-Lite in the first ready cycle after reset"});
  endtask

  // Hold aresetn low for 16 to 24 aclk cycles with responses waiting. The
  // readies of a channel that has nothing waiting are still high in the
  // aclk cycle after edge 0, since they fall only after edge 1.
  task automatic dropped_responses(bit write, bit read, bit [11:0] read_addr, string what);
    int length = $urandom_range(24, 16);
    leave_responses(write, read, read_addr, 4 + $urandom_range(12));
    $display("[%0d] %s waiting, aresetn low for %0d aclk cycles", cycle, what, length);
    axi_reset_traffic(2 * length);
    $display("[%0d] readies in the aclk cycle after aresetn edge 0: awready %0b wready %0b arready %0b", cycle,
             axi_entry_readies[2], axi_entry_readies[1], axi_entry_readies[0]);
    if (!read && !axi_entry_readies[0])
      fail($sformatf("%s waiting: axi_arready is low in the aclk cycle after aresetn edge 0, it falls after edge 1", what));
    if (!write && axi_entry_readies[2:1] != 2'b11)
      fail($sformatf("%s waiting: axi_awready %0b axi_wready %0b in the aclk cycle after aresetn edge 0, they fall after edge 1",
                     what, axi_entry_readies[2], axi_entry_readies[1]));
    first_after_axi_reset(4 + $urandom_range(12));
  endtask

  task automatic test_reset_axi_responses();
    bit [11:0] grants_addr = ADDR_COUNTERS + 4 * EV_GRANTS;
    set_depth(8);
    random_traffic();
    wait_cycles(100);
    dropped_responses(1'b1, 1'b0, 0, "write response");
    dropped_responses(1'b0, 1'b1, ADDR_RESERVE, "RESERVE read response");
    dropped_responses(1'b0, 1'b1, grants_addr, "GRANTS read response");
    dropped_responses(1'b1, 1'b1, ADDR_RESERVE, "write and RESERVE read responses");
    dropped_responses(1'b1, 1'b1, grants_addr, "write and GRANTS read responses");
    wait_cycles(40);
    read_levels();
    read_counters();
    axi_wait();
    drain();
  endtask

  task automatic test_protocol();
    random_traffic();
    ret_whole = 1'b1;
    wait_cycles(200);

    // Flush with an unfinished instruction pending
    retire_partial();
    flush_now(1'b1);
    ret_on = 1'b1;
    read_counters();
    axi_wait();

    // Retire beat during recovery
    wait_cycles(100);
    ret_whole = 1'b1;
    wait_cycles(6);
    flush_request = 1'b1;
    while (flush_request)
      @(posedge clk);
    wait_cycles(1);
    begin
      retire_beat beat = new();
      micro_op fake = new();
      fake.has_dst = 1'b1;
      fake.dst = 5;
      fake.tag = 150;
      fake.reg_id = 100;
      fake.last = 1'b1;
      fake.granted = 1'b1;
      beat.ops.push_back(fake);
      beat_force = beat;
    end
    wait_cycles(8);
    probe_groups = 8;
    read_counters();
    axi_wait();

    // Instruction of five micro-ops, then a flush
    wait_cycles(100);
    drain();
    random_traffic();
    instr_left = 0;
    dec_on = 1'b1;
    gen_mode = GEN_NODST;
    instr_size = 5;
    wb_mode = WB_OFF;
    iss_mode = ISS_OFF;
    ret_on = 1'b0;
    while (window.size() < 8)
      @(posedge clk);
    dec_on = 1'b0;
    wait_cycles(8);
    begin
      retire_beat first = new();
      retire_beat second = new();
      for (int position = 0; position < 4; position++)
        first.ops.push_back(window[position]);
      second.ops.push_back(window[4]);
      beat_force = first;
      wait_cycles(1);
      skip_checks = 1'b1;
      beat_force = second;
      wait_cycles(2);
    end
    flush_request = 1'b1;
    while (flush_request)
      @(posedge clk);
    wait_cycles(RECOVERY_CYCLES + 2);
    skip_checks = 1'b0;
    read_counters();
    axi_wait();
    random_traffic();
    probe_groups = 8;
    wait_cycles(200);
    read_counters();
    drain();
  endtask

  task automatic test_axi();
    random_traffic();
    dec_percent = 60;
    axi_ready_percent = 60;

    // Every register
    axi_read(ADDR_CONFIG);
    read_levels();
    read_counters();
    axi_wait();

    // Written depth, bounds and refusals
    axi_write(ADDR_RESERVE, 10);
    axi_read(ADDR_RESERVE);
    axi_write(ADDR_RESERVE, 1);
    axi_write(ADDR_RESERVE, 3);
    axi_write(ADDR_RESERVE, 17);
    axi_write(ADDR_RESERVE, 0);
    axi_write(ADDR_RESERVE, 31);
    axi_read(ADDR_RESERVE);
    axi_write(ADDR_RESERVE, 16);
    axi_read(ADDR_RESERVE);
    axi_write(ADDR_RESERVE, 4);
    axi_read(ADDR_RESERVE);
    axi_wait();

    // Write and read of one register taken together
    for (int round = 0; round < 4; round++) begin
      axi_write(ADDR_RESERVE, 6 + round, 4'b1111, 0, 0, 1'b1);
      axi_read(ADDR_RESERVE);
      axi_wait();
    end

    // Strobes, byte offsets, read-only and unmapped addresses
    axi_write(ADDR_RESERVE, 13, 4'b1110);
    axi_read(ADDR_RESERVE);
    axi_write(ADDR_RESERVE | 12'h002, 11);
    axi_read(ADDR_RESERVE | 12'h001);
    axi_write(ADDR_CONFIG, 32'h55);
    axi_read(ADDR_CONFIG | 12'h003);
    axi_write(ADDR_COUNTERS, 32'h1);
    axi_write(ADDR_RESERVE_ACTIVE, 8);
    axi_write(12'h014, 8);
    axi_write(12'hFFC, 8);
    axi_read(12'h014);
    axi_read(12'h124);
    axi_read(12'h200);
    axi_read(12'hFFC);
    axi_wait();

    // Address and data apart, and slow responses
    axi_ready_percent = 30;
    axi_write(ADDR_RESERVE, 9, 4'b1111, 3, 0);
    axi_write(ADDR_RESERVE, 14, 4'b1111, 0, 4);
    axi_read(ADDR_RESERVE);
    axi_write(ADDR_RESERVE, 5, 4'b0001, 2, 1);
    axi_read(ADDR_RESERVE);

    // Counters while they count
    for (int round = 0; round < 6; round++) begin
      read_counters();
      read_levels();
      axi_wait();
      wait_cycles(40);
    end
    axi_ready_percent = 100;
    drain();
  endtask

  task automatic test_starve();
    dec_on = 1'b1;
    gen_mode = GEN_BANK0;
    instr_size = 0;
    garbage = 1'b0;
    dec_percent = 50;
    ren_percent = 100;
    wb_mode = WB_RANDOM;
    wb_needs_operands = 1'b1;
    port_percent = '{100, 0, 0, 0};
    ret_on = 1'b1;
    ret_percent = 100;

    // Younger micro-ops on slots 0 and 1 keep the oldest waiting
    iss_mode = ISS_YOUNG_FIRST;
    wait_cycles(150);
    $display("[%0d] younger reads first: %0d reads, %0d replays, %0d retired", cycle, stat_reads, stat_replays, stat_retired);

    // The oldest micro-op on slots 0 and 1 always gets its operands
    iss_mode = ISS_OLDEST;
    for (int round = 0; round < 4; round++) begin
      wait_cycles(250);
      read_counters();
      $display("[%0d] oldest first: %0d operands to the oldest, %0d retired, %0d replays",
               cycle, stat_oldest_served, stat_retired, stat_replays);
    end
    wb_needs_operands = 1'b0;
    drain();
  endtask

  // Read the final state through the registers
  task automatic finish_test();
    traffic_off();
    read_levels();
    read_counters();
    axi_read(ADDR_CONFIG);
    axi_wait();
    wait_cycles(4);
  endtask

  task automatic run_test();
    model.clear_events();
    wait_cycles(24);
    rst_n_next = 1'b1;
    aresetn_next = 1'b1;
    wait_cycles(12);
    axi_read(ADDR_FREE_TAGS);
    read_levels();
    axi_wait();
    case (test_name)
      "workload": test_workload(0);
      "workload3": test_workload(3);
      "rate": test_rate();
      "random": begin
        // Allow for the map sweep, at most 150 rounds of about 110 cycles
        cycle_limit = 20000;
        test_random();
      end
      "reserve": test_reserve();
      "flush": begin
        // Allow for the place sweep, about 10,000 cycles
        cycle_limit = 20000;
        test_flush();
      end
      "reset_core": begin
        test_reset_core();
        test_reset_again();
      end
      "reset_axi": begin
        test_reset_axi();
        test_reset_axi_traffic();
        test_reset_axi_responses();
      end
      "reset_core_ports": begin
        test_reset_core_traffic();
        test_reset_core_first();
      end
      "protocol": test_protocol();
      "axi": test_axi();
      "starve": test_starve();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
    finished = 1'b1;
  endtask

  // Generate clk and aclk, rising edges aligned
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      aclk = ~aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Main loop
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    model = new();
    for (int ring = 0; ring < RING; ring++) begin
      for (int port = 0; port < PORTS; port++)
        wb_sent[ring][port] = null;
      for (int slot = 0; slot < READ_SLOTS; slot++)
        rd_sent[ring][slot] = null;
    end
    foreach (map_seen[tag, port, position, value])
      map_seen[tag][port][position][value] = 1'b0;
    $display("[0] test %s, clk period %.3f ns", test_name, period_ns);
    fork
      run_test();
    join_none
    // Sample and drive three quarters into each cycle, so that a register on
    // the wrong clock edge shows at the outputs
    while (!finished) begin
      @(negedge clk);
      #(period_ns / 4.0);
      cycle++;
      monitor(cycle);
      drive(cycle);
      if (cycle - last_retire > 800 && window.size() > 0) begin
        fail($sformatf("no micro-op retired for 800 cycles, %0d in flight, oldest tag %0d seq %0d",
                       window.size(), window[0].tag, window[0].seq));
        break;
      end
      if (cycle >= cycle_limit) begin
        fail($sformatf("watchdog: the test did not finish within %0d cycles", cycle_limit));
        break;
      end
      if (model.errors >= 40) begin
        $display("[%0d] stopping after %0d errors", cycle, model.errors);
        break;
      end
    end
    $display("[%0d] %0d renamed, %0d grants, %0d refusals, %0d reads, %0d replays, %0d retired, %0d flushes, %0d AXI4-Lite reads",
             cycle, stat_renamed, stat_grants, stat_refusals, stat_reads, stat_replays, stat_retired, stat_flushes, axi_reads_done);
    if (model.errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d errors", model.errors);
      $error("%0d checks failed in test %s", model.errors, test_name);
    end
    $finish;
  end

endmodule
