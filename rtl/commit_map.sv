// Retire stage and committed map

module commit_map (
  input  logic         clk,
  input  logic         clk_reset,
  input  logic         scan_en,

  // Retire port
  input  logic [3:0]   ret_valid,
  input  logic [19:0]  ret_dst,
  input  logic [3:0]   ret_dst_valid,
  input  logic [31:0]  ret_tag,
  input  logic [27:0]  ret_reg,
  input  logic [3:0]   ret_last,
  input  logic         ret_flush,

  // Committed state
  output logic [7:0]   head_seq,
  output logic [3:0]   recovery_stage,
  output logic [255:0] committed_tags,
  output logic [6:0]   commit_valid,
  output logic [55:0]  commit_tag,
  output logic [48:0]  commit_reg,

  // Free queue release
  output logic [3:0]   release_valid,
  output logic [31:0]  release_tag,
  output logic [27:0]  release_reg,

  // Events
  output logic [2:0]   retired_uops,
  output logic         flush_taken,
  output logic [2:0]   protocol_error
);

  logic         recovery;
  logic         beat_present;
  logic         beat_accept;

  // Packed beat, slot k in field k
  logic [2:0]   packed_count;
  logic [19:0]  packed_dst;
  logic [3:0]   packed_dst_valid;
  logic [31:0]  packed_tag;
  logic [27:0]  packed_reg;
  logic [3:0]   packed_last;

  // Registered beat
  logic [2:0]   beat_count;
  logic         beat_flush;
  logic [19:0]  beat_dst;
  logic [3:0]   beat_dst_valid;
  logic [31:0]  beat_tag;
  logic [27:0]  beat_reg;
  logic [3:0]   beat_last;
  logic         late_beat;

  // Unfinished instruction
  logic [1:0]   pending_count;
  logic [14:0]  pending_dst;
  logic [2:0]   pending_dst_valid;
  logic [23:0]  pending_tag;
  logic [20:0]  pending_reg;

  // Pending and new micro-ops in program order
  logic [6:0]   uop_valid;
  logic [34:0]  uop_dst;
  logic [6:0]   uop_dst_valid;
  logic [55:0]  uop_tag;
  logic [48:0]  uop_reg;

  logic         has_last;
  logic [1:0]   last_position;
  logic [1:0]   first_last_position;
  logic [6:0]   applied;
  logic [6:0]   freed;
  logic [223:0] dst_select;
  logic [55:0]  old_tag;
  logic [48:0]  old_reg;
  logic [2:0]   tail_count;
  logic         error_long;
  logic         error_unfinished;

  logic [255:0] committed_tag;
  logic [223:0] committed_reg;
  logic [3:0]   committed_clk;

  logic [3:0]   queue_count;
  logic [63:0]  queue_tag;
  logic [55:0]  queue_reg;
  logic [2:0]   pop_count;
  logic [3:0]   queue_remaining;
  logic [20:0]  free_position;
  logic [2:0]   free_total;
  logic [7:0]   head_advance;
  logic [2:0]   recovery_delay;

  assign recovery = |recovery_stage;

  // Capture beat
  // Valid slots are packed to the front, and a beat in recovery is ignored.
  assign beat_present = |ret_valid || ret_flush;
  assign beat_accept = beat_present && !recovery && !clk_reset;

  always_comb begin
    packed_count = '0;
    packed_dst = '0;
    packed_dst_valid = '0;
    packed_tag = '0;
    packed_reg = '0;
    packed_last = '0;
    // Select by constant position, because Yosys keeps only the first write
    // through a select whose index changes inside the loop.
    for (int slot = 0; slot < 4; slot++) begin
      for (int position = 0; position <= slot; position++) begin
        if (ret_valid[slot] && packed_count[1:0] == 2'(position)) begin
          packed_dst[5*position +: 5] = ret_dst[5*slot +: 5];
          packed_dst_valid[position] = ret_dst_valid[slot];
          packed_tag[8*position +: 8] = ret_tag[8*slot +: 8];
          packed_reg[7*position +: 7] = ret_reg[7*slot +: 7];
          packed_last[position] = ret_last[slot];
        end
      end
      packed_count = packed_count + {2'b00, ret_valid[slot]};
    end
  end

  always_ff @(posedge clk) begin
    if (clk_reset) begin
      beat_count <= '0;
      beat_flush <= 1'b0;
      late_beat <= 1'b0;
    end else begin
      beat_count <= beat_accept ? packed_count : 3'd0;
      beat_flush <= beat_accept && ret_flush;
      late_beat <= beat_present && recovery;
    end
  end

  always_ff @(posedge clk) begin
    beat_dst <= packed_dst;
    beat_dst_valid <= packed_dst_valid;
    beat_tag <= packed_tag;
    beat_reg <= packed_reg;
    beat_last <= packed_last;
  end

  // Line up pending and new micro-ops
  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      uop_valid[slot] = 2'(slot) < pending_count;
    end
    for (int slot = 0; slot < 4; slot++) begin
      uop_valid[3 + slot] = 3'(slot) < beat_count;
    end
    uop_dst = {beat_dst, pending_dst};
    uop_dst_valid = {beat_dst_valid, pending_dst_valid};
    uop_tag = {beat_tag, pending_tag};
    uop_reg = {beat_reg, pending_reg};
  end

  // Find instruction ends in the beat
  always_comb begin
    has_last = 1'b0;
    last_position = '0;
    first_last_position = '0;
    for (int slot = 3; slot >= 0; slot--) begin
      if (uop_valid[3 + slot] && beat_last[slot]) begin
        first_last_position = 2'(slot);
      end
    end
    for (int slot = 0; slot < 4; slot++) begin
      if (uop_valid[3 + slot] && beat_last[slot]) begin
        has_last = 1'b1;
        last_position = 2'(slot);
      end
    end
  end

  // Apply complete instructions
  always_comb begin
    for (int slot = 0; slot < 7; slot++) begin
      applied[slot] = uop_valid[slot] && has_last && slot <= 3 + int'(last_position);
      freed[slot] = applied[slot] && uop_dst_valid[slot];
    end
  end

  // Decode destinations
  always_comb begin
    for (int slot = 0; slot < 7; slot++) begin
      for (int register = 0; register < 32; register++) begin
        dst_select[32*slot + register] = uop_dst[5*slot +: 5] == 5'(register);
      end
    end
  end

  // Read old entries in program order
  // A later micro-op of the same destination frees the entry that an
  // earlier one wrote in this cycle. Applied micro-ops always come first in
  // the line, so forwarding needs no instruction ends.
  always_comb begin
    for (int slot = 0; slot < 7; slot++) begin
      old_tag[8*slot +: 8] = '0;
      old_reg[7*slot +: 7] = '0;
      for (int register = 0; register < 32; register++) begin
        if (dst_select[32*slot + register]) begin
          old_tag[8*slot +: 8] = old_tag[8*slot +: 8] | committed_tag[8*register +: 8];
          old_reg[7*slot +: 7] = old_reg[7*slot +: 7] | committed_reg[7*register +: 7];
        end
      end
      for (int earlier = 0; earlier < slot; earlier++) begin
        if (uop_valid[earlier] && uop_dst_valid[earlier] && uop_dst[5*earlier +: 5] == uop_dst[5*slot +: 5]) begin
          old_tag[8*slot +: 8] = uop_tag[8*earlier +: 8];
          old_reg[7*slot +: 7] = uop_reg[7*earlier +: 7];
        end
      end
    end
  end

  // Gate committed map in groups of eight
  for (genvar group = 0; group < 4; group++) begin : gen_group
    logic enable;

    always_comb begin
      enable = clk_reset;
      for (int slot = 0; slot < 7; slot++) begin
        if (uop_valid[slot] && uop_dst_valid[slot] && uop_dst[5*slot+3 +: 2] == 2'(group)) begin
          enable = 1'b1;
        end
      end
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (committed_clk[group])
    );
  end

  // Write committed map
  // The last writer of a register in program order wins, and register r
  // holds tag r and register {r mod 4, r div 4} after reset.
  for (genvar register = 0; register < 32; register++) begin : gen_committed
    logic [6:0] writer;
    logic [7:0] new_tag;
    logic [6:0] new_reg;

    always_comb begin
      logic later;
      later = 1'b0;
      for (int slot = 6; slot >= 0; slot--) begin
        writer[slot] = freed[slot] && dst_select[32*slot + register] && !later;
        later = later || (freed[slot] && dst_select[32*slot + register]);
      end
    end

    always_comb begin
      new_tag = '0;
      new_reg = '0;
      for (int slot = 0; slot < 7; slot++) begin
        if (writer[slot]) begin
          new_tag = new_tag | uop_tag[8*slot +: 8];
          new_reg = new_reg | uop_reg[7*slot +: 7];
        end
      end
    end

    always_ff @(posedge committed_clk[register / 8]) begin
      if (clk_reset) begin
        committed_tag[8*register +: 8] <= 8'(register);
        committed_reg[7*register +: 7] <= {2'(register % 4), 5'(register / 4)};
      end else if (|writer) begin
        committed_tag[8*register +: 8] <= new_tag;
        committed_reg[7*register +: 7] <= new_reg;
      end
    end
  end

  assign committed_tags = committed_tag;

  // Advance head sequence number
  always_comb begin
    head_advance = '0;
    for (int slot = 0; slot < 7; slot++) begin
      head_advance = head_advance + {7'd0, freed[slot]};
    end
  end

  always_ff @(posedge clk) begin
    if (clk_reset) begin
      head_seq <= '0;
    end else begin
      head_seq <= head_seq + head_advance;
    end
  end

  // Keep the unfinished instruction
  always_comb begin
    if (has_last) begin
      tail_count = beat_count - {1'b0, last_position} - 3'd1;
    end else begin
      tail_count = {1'b0, pending_count} + beat_count;
    end
  end

  always_ff @(posedge clk) begin
    if (clk_reset || beat_flush) begin
      pending_count <= '0;
    end else if (tail_count > 3'd3) begin
      pending_count <= 2'd3;
    end else begin
      pending_count <= tail_count[1:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 3; entry++) begin
      for (int slot = 0; slot < 4; slot++) begin
        if (has_last ? slot == entry + int'(last_position) + 1 : entry == slot + int'(pending_count)) begin
          pending_dst[5*entry +: 5] <= beat_dst[5*slot +: 5];
          pending_dst_valid[entry] <= beat_dst_valid[slot];
          pending_tag[8*entry +: 8] <= beat_tag[8*slot +: 8];
          pending_reg[7*entry +: 7] <= beat_reg[7*slot +: 7];
        end
      end
    end
  end

  // Check instruction length and flush
  always_comb begin
    if (has_last) begin
      error_long = {1'b0, pending_count} + {1'b0, first_last_position} + 3'd1 > 3'd4;
    end else begin
      error_long = tail_count > 3'd3;
    end
    error_unfinished = beat_flush && tail_count != 3'd0;
  end

  // Sequence flush recovery
  always_ff @(posedge clk) begin
    if (clk_reset) begin
      recovery_delay <= '0;
    end else begin
      recovery_delay <= {recovery_delay[1:0], beat_flush};
    end
  end

  assign recovery_stage = {recovery_delay, beat_flush};

  // Release up to four queued entries
  // The queue receives at most seven entries in a cycle and never holds
  // more than seven after it, because the pending buffer holds at most three.
  always_comb begin
    pop_count = queue_count > 4'd4 ? 3'd4 : queue_count[2:0];
    queue_remaining = queue_count - {1'b0, pop_count};
    for (int slot = 0; slot < 4; slot++) begin
      release_valid[slot] = 4'(slot) < queue_count;
    end
    release_tag = queue_tag[31:0];
    release_reg = queue_reg[27:0];
  end

  // Queue freed entries
  // Positions count every micro-op with a destination, which equals the
  // freed count for each applied slot, so they do not wait for the
  // instruction ends.
  always_comb begin
    logic [2:0] count;
    count = '0;
    free_total = '0;
    for (int slot = 0; slot < 7; slot++) begin
      free_position[3*slot +: 3] = count;
      count = count + {2'b00, uop_valid[slot] && uop_dst_valid[slot]};
      free_total = free_total + {2'b00, freed[slot]};
    end
  end

  always_ff @(posedge clk) begin
    if (clk_reset) begin
      queue_count <= '0;
    end else if (queue_remaining + {1'b0, free_total} > 4'd8) begin
      queue_count <= 4'd8;
    end else begin
      queue_count <= queue_remaining + {1'b0, free_total};
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 8; entry++) begin
      if (4'(entry) < queue_remaining) begin
        for (int shift = 0; shift <= 4; shift++) begin
          if (3'(shift) == pop_count && entry + shift < 8) begin
            queue_tag[8*entry +: 8] <= queue_tag[8*(entry+shift) +: 8];
            queue_reg[7*entry +: 7] <= queue_reg[7*(entry+shift) +: 7];
          end
        end
      end else begin
        for (int slot = 0; slot < 7; slot++) begin
          if (freed[slot] && queue_remaining + {1'b0, free_position[3*slot +: 3]} == 4'(entry)) begin
            queue_tag[8*entry +: 8] <= old_tag[8*slot +: 8];
            queue_reg[7*entry +: 7] <= old_reg[7*slot +: 7];
          end
        end
      end
    end
  end

  // Report new committed entries
  assign commit_valid = freed;
  assign commit_tag = uop_tag;
  assign commit_reg = uop_reg;

  // Report events
  always_comb begin
    retired_uops = '0;
    for (int slot = 0; slot < 7; slot++) begin
      retired_uops = retired_uops + {2'b00, applied[slot]};
    end
  end

  assign flush_taken = beat_flush;
  assign protocol_error = {late_beat, error_long, error_unfinished};

endmodule
