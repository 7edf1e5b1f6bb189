// Rename stage

module rename_stage (
  input  logic         clk,
  input  logic         clk_reset,
  input  logic         scan_en,
  input  logic         clk_ports_open,
  input  logic         ret_flush,
  input  logic [3:0]   recovery_stage,

  // Decode port
  input  logic         dec_valid,
  output logic         dec_ready,
  input  logic [3:0]   dec_uop_valid,
  input  logic [19:0]  dec_src1,
  input  logic [3:0]   dec_src1_valid,
  input  logic [19:0]  dec_src2,
  input  logic [3:0]   dec_src2_valid,
  input  logic [19:0]  dec_dst,
  input  logic [3:0]   dec_dst_valid,
  input  logic [3:0]   dec_last,

  // Renamed port
  output logic         ren_valid,
  input  logic         ren_ready,
  output logic [3:0]   ren_uop_valid,
  output logic [31:0]  ren_src1_tag,
  output logic [3:0]   ren_src1_valid,
  output logic [31:0]  ren_src2_tag,
  output logic [3:0]   ren_src2_valid,
  output logic [31:0]  ren_dst_tag,
  output logic [3:0]   ren_dst_valid,
  output logic [19:0]  ren_dst,
  output logic [31:0]  ren_seq,
  output logic [3:0]   ren_last,

  // Picked-tag buffer
  input  logic [31:0]  buffer_tag,
  input  logic [3:0]   buffer_count,
  output logic [2:0]   take_count,

  // Restore
  input  logic [255:0] committed_tags,
  input  logic [7:0]   head_seq,

  // Events
  output logic         decoded_group,
  output logic [2:0]   renamed_uops
);

  typedef struct packed {
    logic [3:0]  uop_valid;
    logic [19:0] src1;
    logic [3:0]  src1_valid;
    logic [19:0] src2;
    logic [3:0]  src2_valid;
    logic [19:0] dst;
    logic [3:0]  dst_valid;
    logic [3:0]  last;
    logic [2:0]  dst_count;
    logic [7:0]  dst_position;
  } decode_group_t;

  typedef struct packed {
    logic [3:0]  uop_valid;
    logic [31:0] src1_tag;
    logic [3:0]  src1_valid;
    logic [31:0] src2_tag;
    logic [3:0]  src2_valid;
    logic [31:0] dst_tag;
    logic [3:0]  dst_valid;
    logic [19:0] dst;
    logic [31:0] seq;
    logic [3:0]  last;
  } renamed_group_t;

  decode_group_t  incoming;
  decode_group_t  decode_entry [2];
  logic [1:0]     decode_valid;
  logic           decode_write;
  logic           decode_read;
  decode_group_t  decode_head;
  logic           decode_head_valid;
  logic [1:0]     decode_valid_next;
  logic           accept;
  logic           flush;
  logic           recovery;
  logic           restore;

  logic [3:0]     head_uop_valid;
  logic [19:0]    head_src1;
  logic [3:0]     head_src1_valid;
  logic [19:0]    head_src2;
  logic [3:0]     head_src2_valid;
  logic [19:0]    head_dst;
  logic [3:0]     head_dst_valid;
  logic [3:0]     head_last;
  logic [2:0]     head_dst_count;
  logic [7:0]     head_dst_position;

  logic [3:0]     writes_dst;
  logic [31:0]    new_tag;
  logic [31:0]    src1_tag;
  logic [31:0]    src2_tag;
  logic           advance;
  renamed_group_t renamed;

  logic [255:0]   spec_map;
  logic [3:0]     spec_clk;
  logic [7:0]     seq_counter;

  renamed_group_t out_entry [2];
  logic [1:0]     out_valid;
  logic           out_write;
  logic           out_read;
  renamed_group_t out_head;
  logic           pop;

  assign recovery = |recovery_stage;
  assign restore = recovery_stage[1];

  // Discard everything in flight on a flush
  assign flush = ret_flush;

  // Count destinations of the incoming group
  // The count and each slot's position in the picked-tag buffer are kept
  // with the group, so renaming starts from registers.
  always_comb begin
    logic [2:0] count;
    logic [7:0] position;
    count = '0;
    position = '0;
    for (int slot = 0; slot < 4; slot++) begin
      position[2*slot +: 2] = count[1:0];
      count = count + {2'b00, dec_uop_valid[slot] && dec_dst_valid[slot]};
    end
    incoming.dst_count = count;
    incoming.dst_position = position;
    incoming.uop_valid = dec_uop_valid;
    incoming.src1 = dec_src1;
    incoming.src1_valid = dec_src1_valid;
    incoming.src2 = dec_src2;
    incoming.src2_valid = dec_src2_valid;
    incoming.dst = dec_dst;
    incoming.dst_valid = dec_dst_valid;
    incoming.last = dec_last;
  end

  // Take decode group
  // An empty group is taken and dropped.
  assign decoded_group = dec_valid && dec_ready;
  assign accept = dec_valid && dec_ready && |dec_uop_valid;

  // Fill the decode input buffer
  // A free entry loads every cycle, so only the valid bits and pointers
  // depend on the handshake and the rename decision.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (!decode_valid[entry]) begin
        decode_entry[entry] <= incoming;
      end
    end
  end

  assign decode_head = decode_entry[decode_read];
  assign decode_head_valid = decode_valid[decode_read];

  // Unpack head group
  assign head_uop_valid = decode_head.uop_valid;
  assign head_src1 = decode_head.src1;
  assign head_src1_valid = decode_head.src1_valid;
  assign head_src2 = decode_head.src2;
  assign head_src2_valid = decode_head.src2_valid;
  assign head_dst = decode_head.dst;
  assign head_dst_valid = decode_head.dst_valid;
  assign head_last = decode_head.last;
  assign head_dst_count = decode_head.dst_count;
  assign head_dst_position = decode_head.dst_position;
  assign writes_dst = head_uop_valid & head_dst_valid;

  // Rename the head group when tags and output room are there
  assign advance = decode_head_valid && {1'b0, head_dst_count} <= buffer_count && !out_valid[out_write] && !recovery && !clk_reset;
  assign take_count = advance ? head_dst_count : 3'd0;

  // Assign new tags in slot order
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      new_tag[8*slot +: 8] = buffer_tag[8*head_dst_position[2*slot +: 2] +: 8];
    end
  end

  // Look up sources with in-group forwarding
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      logic [4:0] src1;
      logic [4:0] src2;
      src1 = head_src1[5*slot +: 5];
      src2 = head_src2[5*slot +: 5];
      src1_tag[8*slot +: 8] = '0;
      src2_tag[8*slot +: 8] = '0;
      for (int register = 0; register < 32; register++) begin
        if (src1 == 5'(register)) begin
          src1_tag[8*slot +: 8] = src1_tag[8*slot +: 8] | spec_map[8*register +: 8];
        end
        if (src2 == 5'(register)) begin
          src2_tag[8*slot +: 8] = src2_tag[8*slot +: 8] | spec_map[8*register +: 8];
        end
      end
      for (int earlier = 0; earlier < slot; earlier++) begin
        if (writes_dst[earlier] && head_dst[5*earlier +: 5] == src1) begin
          src1_tag[8*slot +: 8] = new_tag[8*earlier +: 8];
        end
        if (writes_dst[earlier] && head_dst[5*earlier +: 5] == src2) begin
          src2_tag[8*slot +: 8] = new_tag[8*earlier +: 8];
        end
      end
    end
  end

  // Build renamed group
  // Unused fields are zero, so a slot without a micro-op is all zero.
  always_comb begin
    logic [3:0]  uop;
    logic [31:0] src1_out;
    logic [31:0] src2_out;
    logic [31:0] dst_tag_out;
    logic [31:0] seq_out;
    uop = head_uop_valid;
    src1_out = '0;
    src2_out = '0;
    dst_tag_out = '0;
    seq_out = '0;
    for (int slot = 0; slot < 4; slot++) begin
      if (uop[slot] && head_src1_valid[slot]) begin
        src1_out[8*slot +: 8] = src1_tag[8*slot +: 8];
      end
      if (uop[slot] && head_src2_valid[slot]) begin
        src2_out[8*slot +: 8] = src2_tag[8*slot +: 8];
      end
      if (writes_dst[slot]) begin
        dst_tag_out[8*slot +: 8] = new_tag[8*slot +: 8];
        seq_out[8*slot +: 8] = seq_counter + {6'd0, head_dst_position[2*slot +: 2]};
      end
    end
    renamed.uop_valid = uop;
    renamed.src1_tag = src1_out;
    renamed.src1_valid = head_src1_valid & uop;
    renamed.src2_tag = src2_out;
    renamed.src2_valid = head_src2_valid & uop;
    renamed.dst_tag = dst_tag_out;
    renamed.dst_valid = head_dst_valid & uop;
    renamed.dst = head_dst & {{5{uop[3]}}, {5{uop[2]}}, {5{uop[1]}}, {5{uop[0]}}};
    renamed.seq = seq_out;
    renamed.last = head_last & uop;
  end

  // Update decode input buffer
  always_comb begin
    decode_valid_next = decode_valid;
    if (advance) begin
      decode_valid_next[decode_read] = 1'b0;
    end
    if (accept) begin
      decode_valid_next[decode_write] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (clk_reset || flush) begin
      decode_valid <= '0;
      decode_write <= 1'b0;
      decode_read <= 1'b0;
    end else begin
      decode_valid <= decode_valid_next;
      decode_write <= decode_write ^ accept;
      decode_read <= decode_read ^ advance;
    end
  end

  // Drive decode ready
  // The buffer keeps room for the group that may arrive while ready is high,
  // and ready stays low through recovery.
  always_ff @(posedge clk) begin
    if (clk_reset) begin
      dec_ready <= 1'b0;
    end else begin
      dec_ready <= clk_ports_open && !flush && !(|recovery_stage[2:0]) && !(&decode_valid_next);
    end
  end

  // Gate speculative map in groups of eight
  for (genvar group = 0; group < 4; group++) begin : gen_group
    logic enable;

    always_comb begin
      enable = clk_reset || restore;
      for (int slot = 0; slot < 4; slot++) begin
        if (decode_head_valid && writes_dst[slot] && head_dst[5*slot+3 +: 2] == 2'(group)) begin
          enable = 1'b1;
        end
      end
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (spec_clk[group])
    );
  end

  // Write speculative map
  // The last writer of a register in the group wins.
  for (genvar register = 0; register < 32; register++) begin : gen_spec
    always_ff @(posedge spec_clk[register / 8]) begin
      if (clk_reset) begin
        spec_map[8*register +: 8] <= 8'(register);
      end else if (restore) begin
        spec_map[8*register +: 8] <= committed_tags[8*register +: 8];
      end else if (advance) begin
        for (int slot = 0; slot < 4; slot++) begin
          if (writes_dst[slot] && head_dst[5*slot +: 5] == 5'(register)) begin
            spec_map[8*register +: 8] <= new_tag[8*slot +: 8];
          end
        end
      end
    end
  end

  // Advance sequence counter
  always_ff @(posedge clk) begin
    if (clk_reset) begin
      seq_counter <= '0;
    end else if (restore) begin
      seq_counter <= head_seq;
    end else if (advance) begin
      seq_counter <= seq_counter + {5'd0, head_dst_count};
    end
  end

  // Fill the renamed output buffer
  // A free entry loads every cycle like the decode buffer, and the port
  // payload is gated with its valid so that it reads zero while empty.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (!out_valid[entry]) begin
        out_entry[entry] <= renamed;
      end
    end
  end

  assign ren_valid = out_valid[out_read];
  assign out_head = ren_valid ? out_entry[out_read] : '0;
  assign pop = ren_valid && ren_ready;

  always_ff @(posedge clk) begin
    if (clk_reset || flush) begin
      out_valid <= '0;
      out_write <= 1'b0;
      out_read <= 1'b0;
    end else begin
      if (pop) begin
        out_valid[out_read] <= 1'b0;
      end
      if (advance) begin
        out_valid[out_write] <= 1'b1;
      end
      out_write <= out_write ^ advance;
      out_read <= out_read ^ pop;
    end
  end

  assign ren_uop_valid = out_head.uop_valid;
  assign ren_src1_tag = out_head.src1_tag;
  assign ren_src1_valid = out_head.src1_valid;
  assign ren_src2_tag = out_head.src2_tag;
  assign ren_src2_valid = out_head.src2_valid;
  assign ren_dst_tag = out_head.dst_tag;
  assign ren_dst_valid = out_head.dst_valid;
  assign ren_dst = out_head.dst;
  assign ren_seq = out_head.seq;
  assign ren_last = out_head.last;

  // Count renamed micro-ops
  always_comb begin
    renamed_uops = '0;
    if (pop) begin
      for (int slot = 0; slot < 4; slot++) begin
        renamed_uops = renamed_uops + {2'b00, ren_uop_valid[slot]};
      end
    end
  end

endmodule
