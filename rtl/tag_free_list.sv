// Virtual tag free list

module tag_free_list #(
  parameter int NUM_TAGS = 128
) (
  input  logic                clk,
  input  logic                clk_reset,
  input  logic [1:0]          recovery_stage,

  // Picked-tag buffer
  input  logic [2:0]          take_count,
  output logic [31:0]         buffer_tag,
  output logic [3:0]          buffer_count,

  // Retirement
  input  logic [3:0]          release_valid,
  input  logic [31:0]         release_tag,
  input  logic [6:0]          commit_valid,
  input  logic [55:0]         commit_tag,

  // Map clears and status
  output logic [NUM_TAGS-1:0] clear_vector,
  output logic [NUM_TAGS-1:0] committed_vector,
  output logic [8:0]          free_tags
);

  localparam int QUARTER = (NUM_TAGS + 3) / 4;
  localparam int GROUPS = (QUARTER + 7) / 8;

  // Quarters interleave by the low two tag bits
  // The 32 tags committed after reset then leave free tags in every quarter,
  // so all four picks work from the first cycle at any tag count.
  function automatic logic in_quarter(int quarter, int position);
    return position < QUARTER && 4 * position + quarter < NUM_TAGS;
  endfunction

  logic [NUM_TAGS-1:0] free_vector;
  logic [NUM_TAGS-1:0] release_hits;
  logic [NUM_TAGS-1:0] commit_hits;
  logic [NUM_TAGS-1:0] picked;
  logic [63:0]         buffer;

  logic                restore;
  logic                push_enable;
  logic [3:0]          pick_valid;
  logic [31:0]         pick_tag;
  logic [11:0]         push_position;
  logic [2:0]          push_count;
  logic [3:0]          remaining;
  logic [63:0]         buffer_next;
  logic [8:0]          free_total;

  assign restore = recovery_stage[1];
  assign remaining = buffer_count - {1'b0, take_count};

  // Fill the buffer when four tags fit after this cycle's take
  // Refill waits for the restore in recovery, so the buffer is full again
  // after two cycles of picks.
  assign push_enable = remaining <= 4'd4 && !clk_reset && !recovery_stage[0] && !recovery_stage[1];

  // Pick the lowest free tag of each quarter
  // The search runs in groups of eight and then over the groups, which keeps
  // the priority chains short.
  always_comb begin
    pick_valid = '0;
    pick_tag = '0;
    picked = '0;
    for (int quarter = 0; quarter < 4; quarter++) begin
      logic [GROUPS-1:0] group_any;
      logic [GROUPS-1:0] group_first;
      logic              earlier;
      for (int group = 0; group < GROUPS; group++) begin
        group_any[group] = 1'b0;
        for (int offset = 0; offset < 8; offset++) begin
          if (in_quarter(quarter, 8 * group + offset)) begin
            group_any[group] = group_any[group] | free_vector[4 * (8 * group + offset) + quarter];
          end
        end
      end
      earlier = 1'b0;
      for (int group = 0; group < GROUPS; group++) begin
        group_first[group] = group_any[group] && !earlier;
        earlier = earlier || group_any[group];
      end
      pick_valid[quarter] = |group_any;
      for (int group = 0; group < GROUPS; group++) begin
        logic seen;
        seen = 1'b0;
        for (int offset = 0; offset < 8; offset++) begin
          if (in_quarter(quarter, 8 * group + offset)) begin
            if (group_first[group] && free_vector[4 * (8 * group + offset) + quarter] && !seen) begin
              picked[4 * (8 * group + offset) + quarter] = push_enable;
              pick_tag[8*quarter +: 8] = pick_tag[8*quarter +: 8] | 8'(4 * (8 * group + offset) + quarter);
            end
            seen = seen || free_vector[4 * (8 * group + offset) + quarter];
          end
        end
      end
    end
  end

  // Pack picks behind the remaining tags
  // Positions come from the picks alone, and the enable only decides whether
  // the count grows, which keeps it off the position adders.
  always_comb begin
    logic [2:0] count;
    count = '0;
    for (int quarter = 0; quarter < 4; quarter++) begin
      push_position[3*quarter +: 3] = count;
      count = count + {2'b00, pick_valid[quarter]};
    end
    push_count = push_enable ? count : 3'd0;
  end

  always_comb begin
    for (int entry = 0; entry < 8; entry++) begin
      buffer_next[8*entry +: 8] = buffer[8*entry +: 8];
      if (4'(entry) < remaining) begin
        for (int shift = 0; shift <= 4; shift++) begin
          if (3'(shift) == take_count && entry + shift < 8) begin
            buffer_next[8*entry +: 8] = buffer[8*(entry+shift) +: 8];
          end
        end
      end else begin
        for (int quarter = 0; quarter < 4; quarter++) begin
          if (pick_valid[quarter] && remaining + {1'b0, push_position[3*quarter +: 3]} == 4'(entry)) begin
            buffer_next[8*entry +: 8] = pick_tag[8*quarter +: 8];
          end
        end
      end
    end
  end

  // Update buffer
  always_ff @(posedge clk) begin
    if (clk_reset || restore) begin
      buffer_count <= '0;
    end else begin
      buffer_count <= remaining + {1'b0, push_count};
    end
  end

  always_ff @(posedge clk) begin
    buffer <= buffer_next;
  end

  assign buffer_tag = buffer[31:0];

  // Decode released and committed tags
  // Each tag is split into two nibbles so that a decode costs one gate per
  // tag.
  always_comb begin
    release_hits = '0;
    commit_hits = '0;
    for (int slot = 0; slot < 4; slot++) begin
      logic [15:0] high_hit;
      logic [15:0] low_hit;
      for (int value = 0; value < 16; value++) begin
        high_hit[value] = release_valid[slot] && release_tag[8*slot+4 +: 4] == 4'(value);
        low_hit[value] = release_tag[8*slot +: 4] == 4'(value);
      end
      for (int tag = 0; tag < NUM_TAGS; tag++) begin
        release_hits[tag] = release_hits[tag] | (high_hit[tag / 16] & low_hit[tag % 16]);
      end
    end
    for (int slot = 0; slot < 7; slot++) begin
      logic [15:0] high_hit;
      logic [15:0] low_hit;
      for (int value = 0; value < 16; value++) begin
        high_hit[value] = commit_valid[slot] && commit_tag[8*slot+4 +: 4] == 4'(value);
        low_hit[value] = commit_tag[8*slot +: 4] == 4'(value);
      end
      for (int tag = 0; tag < NUM_TAGS; tag++) begin
        commit_hits[tag] = commit_hits[tag] | (high_hit[tag / 16] & low_hit[tag % 16]);
      end
    end
  end

  // Update free vector
  // Tags 0 to 31 hold the architectural registers after reset.
  always_ff @(posedge clk) begin
    for (int tag = 0; tag < NUM_TAGS; tag++) begin
      if (clk_reset) begin
        free_vector[tag] <= tag >= 32;
      end else if (restore) begin
        free_vector[tag] <= !committed_vector[tag] || release_hits[tag];
      end else begin
        free_vector[tag] <= (free_vector[tag] && !picked[tag]) || release_hits[tag];
      end
    end
  end

  // Track committed tags
  // A tag stays marked until the free queue releases it, so a restore leaves
  // queued tags to the queue.
  always_ff @(posedge clk) begin
    for (int tag = 0; tag < NUM_TAGS; tag++) begin
      if (clk_reset) begin
        committed_vector[tag] <= tag < 32;
      end else begin
        committed_vector[tag] <= (committed_vector[tag] || commit_hits[tag]) && !release_hits[tag];
      end
    end
  end

  // Clear map entries of picked tags one cycle later
  always_ff @(posedge clk) begin
    if (clk_reset) begin
      clear_vector <= '0;
    end else begin
      clear_vector <= picked;
    end
  end

  // Count free tags
  always_comb begin
    free_total = '0;
    for (int tag = 0; tag < NUM_TAGS; tag++) begin
      free_total = free_total + {8'd0, free_vector[tag]};
    end
  end

  always_ff @(posedge clk) begin
    free_tags <= free_total;
  end

endmodule
