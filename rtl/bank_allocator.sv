// Bank register allocator

module bank_allocator #(
  parameter logic [1:0] BANK = 2'd0
) (
  input  logic        clk,
  input  logic        clk_reset,
  input  logic        scan_en,
  input  logic [3:0]  recovery_stage,

  // Writeback port
  input  logic        wb_valid,
  input  logic [7:0]  wb_tag,
  input  logic [7:0]  wb_seq,
  input  logic [63:0] wb_data,
  output logic        wb_grant,
  output logic        wb_refuse,
  output logic [6:0]  wb_reg,
  output logic        wb_bank_empty,

  // Reserve window
  input  logic [7:0]  head_seq,
  input  logic [4:0]  reserve_active,
  output logic [5:0]  free_count,

  // Retirement
  input  logic [3:0]  release_valid,
  input  logic [27:0] release_reg,
  input  logic [6:0]  commit_valid,
  input  logic [48:0] commit_reg,

  // Allocation to map, bypass and macros
  output logic        alloc_request,
  output logic        alloc_grant,
  output logic [7:0]  alloc_tag,
  output logic [4:0]  alloc_index,
  output logic [63:0] alloc_data
);

  logic        request;
  logic [7:0]  request_tag;
  logic [7:0]  request_seq;
  logic [63:0] request_data;
  logic        data_clk;

  logic [31:0] free_vector;
  logic [31:0] committed_vector;
  logic        staged_valid;
  logic [4:0]  staged_index;

  logic [31:0] release_hits;
  logic [2:0]  release_count;
  logic [31:0] commit_hits;
  logic [31:0] available;
  logic [31:0] pick_onehot;
  logic        pick_valid;
  logic [4:0]  pick_index;
  logic        load;

  logic [7:0]  age;
  logic        in_window;
  logic        short_bank;
  logic        recovery;
  logic        restore;
  logic        grant;

  logic [5:0]  count_base;
  logic [5:0]  count_next;
  logic        empty_next;
  logic [31:0] restored_vector;
  logic [5:0]  restored_count;

  // Capture writeback
  always_ff @(posedge clk) begin
    request <= wb_valid;
    request_tag <= wb_tag;
    request_seq <= wb_seq;
  end

  // Gate result data
  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (wb_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    request_data <= wb_data;
  end

  // Check reserve
  assign age = request_seq - head_seq;
  assign in_window = age < {3'b000, reserve_active};
  assign short_bank = free_count <= {1'b0, reserve_active};
  assign recovery = |recovery_stage;
  assign restore = recovery_stage[1];

  // Grant only with a staged register
  // The staged register is valid exactly when the free count is above zero.
  assign grant = request && staged_valid && (!short_bank || in_window) && !clk_reset && !recovery;

  // Drive map, bypass and macro writes
  assign alloc_request = request;
  assign alloc_grant = grant;
  assign alloc_tag = request_tag;
  assign alloc_index = staged_index;
  assign alloc_data = request_data;

  // Answer the port
  always_ff @(posedge clk) begin
    wb_grant <= grant;
    wb_refuse <= request && !grant;
    wb_reg <= grant ? {BANK, staged_index} : 7'd0;
  end

  // Decode released registers
  always_comb begin
    release_hits = '0;
    release_count = '0;
    for (int slot = 0; slot < 4; slot++) begin
      logic       in_bank;
      logic [3:0] high_hit;
      logic [7:0] low_hit;
      in_bank = release_valid[slot] && release_reg[7*slot+5 +: 2] == BANK;
      for (int value = 0; value < 4; value++) begin
        high_hit[value] = in_bank && release_reg[7*slot+3 +: 2] == 2'(value);
      end
      for (int value = 0; value < 8; value++) begin
        low_hit[value] = release_reg[7*slot +: 3] == 3'(value);
      end
      for (int index = 0; index < 32; index++) begin
        release_hits[index] = release_hits[index] | (high_hit[index / 8] & low_hit[index % 8]);
      end
      release_count = release_count + {2'b00, in_bank};
    end
  end

  // Decode newly committed registers
  always_comb begin
    commit_hits = '0;
    for (int slot = 0; slot < 7; slot++) begin
      logic [3:0] high_hit;
      logic [7:0] low_hit;
      for (int value = 0; value < 4; value++) begin
        high_hit[value] = commit_valid[slot] && commit_reg[7*slot+5 +: 2] == BANK && commit_reg[7*slot+3 +: 2] == 2'(value);
      end
      for (int value = 0; value < 8; value++) begin
        low_hit[value] = commit_reg[7*slot +: 3] == 3'(value);
      end
      for (int index = 0; index < 32; index++) begin
        commit_hits[index] = commit_hits[index] | (high_hit[index / 8] & low_hit[index % 8]);
      end
    end
  end

  // Pick the next free register
  // Released registers take part in the pick, so a register can be granted
  // in the cycle after its release.
  assign available = free_vector | release_hits;

  // Search in groups of eight, then over the groups
  always_comb begin
    logic [3:0] group_any;
    logic [3:0] group_first;
    logic       earlier;
    for (int group = 0; group < 4; group++) begin
      group_any[group] = |available[8*group +: 8];
    end
    earlier = 1'b0;
    for (int group = 0; group < 4; group++) begin
      group_first[group] = group_any[group] && !earlier;
      earlier = earlier || group_any[group];
    end
    pick_onehot = '0;
    for (int group = 0; group < 4; group++) begin
      logic seen;
      seen = 1'b0;
      for (int offset = 0; offset < 8; offset++) begin
        pick_onehot[8*group + offset] = group_first[group] && available[8*group + offset] && !seen;
        seen = seen || available[8*group + offset];
      end
    end
    pick_valid = |group_any;
  end

  always_comb begin
    pick_index = '0;
    for (int index = 0; index < 32; index++) begin
      if (pick_onehot[index]) begin
        pick_index = pick_index | 5'(index);
      end
    end
  end

  assign load = !staged_valid || grant;

  // Count free registers
  always_comb begin
    count_base = free_count + {3'b000, release_count};
    count_next = grant ? count_base - 6'd1 : count_base;
    empty_next = grant ? count_base == 6'd1 : count_base == 6'd0;
  end

  // Restore from committed registers
  assign restored_vector = ~committed_vector | release_hits;

  // Count the restored registers in a tree of adders
  // A chain of 32 increments was the longest path after placement, from the
  // released registers of the free queue to free_count.
  always_comb begin
    logic [1:0] pair_count [16];
    logic [2:0] quad_count [8];
    logic [3:0] octet_count [4];
    logic [4:0] half_count [2];
    for (int index = 0; index < 16; index++) begin
      pair_count[index] = {1'b0, restored_vector[2*index]} + {1'b0, restored_vector[2*index + 1]};
    end
    for (int index = 0; index < 8; index++) begin
      quad_count[index] = {1'b0, pair_count[2*index]} + {1'b0, pair_count[2*index + 1]};
    end
    for (int index = 0; index < 4; index++) begin
      octet_count[index] = {1'b0, quad_count[2*index]} + {1'b0, quad_count[2*index + 1]};
    end
    for (int index = 0; index < 2; index++) begin
      half_count[index] = {1'b0, octet_count[2*index]} + {1'b0, octet_count[2*index + 1]};
    end
    restored_count = {1'b0, half_count[0]} + {1'b0, half_count[1]};
  end

  // Update free list
  // Indices 0 to 7 hold the architectural registers after reset, and index
  // 8 starts staged.
  always_ff @(posedge clk) begin
    if (clk_reset) begin
      free_vector <= 32'hffff_fe00;
      staged_valid <= 1'b1;
      staged_index <= 5'd8;
      free_count <= 6'd24;
      wb_bank_empty <= 1'b0;
    end else if (restore) begin
      free_vector <= restored_vector;
      staged_valid <= 1'b0;
      free_count <= restored_count;
      wb_bank_empty <= ~|restored_vector;
    end else begin
      free_vector <= load ? available & ~pick_onehot : available;
      if (load) begin
        staged_valid <= pick_valid;
        staged_index <= pick_index;
      end
      free_count <= count_next;
      wb_bank_empty <= empty_next;
    end
  end

  // Track committed registers
  // A register stays marked until the free queue releases it, so a restore
  // leaves queued registers to the queue.
  always_ff @(posedge clk) begin
    if (clk_reset) begin
      committed_vector <= 32'h0000_00ff;
    end else begin
      committed_vector <= (committed_vector | commit_hits) & ~release_hits;
    end
  end

endmodule
