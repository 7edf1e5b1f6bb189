// Operand read pipeline

module operand_read (
  input  logic         clk,
  input  logic         clk_reset,
  input  logic         scan_en,
  input  logic [3:0]   recovery_stage,

  // Issue and operands
  input  logic [7:0]   iss_valid,
  input  logic [63:0]  iss_tag,
  output logic [7:0]   opr_valid,
  output logic [7:0]   opr_replay,
  output logic [511:0] opr_data,

  // Map lookup
  output logic [63:0]  lookup_tag,
  input  logic [7:0]   lookup_found,
  input  logic [55:0]  lookup_reg,

  // Same-cycle allocations
  input  logic [3:0]   alloc_grant,
  input  logic [31:0]  alloc_tag,
  input  logic [19:0]  alloc_index,

  // Macro reads, port 2*bank+copy
  output logic [7:0]   macro_read_enable,
  output logic [39:0]  macro_read_address,
  input  logic [511:0] macro_read_data
);

  logic [7:0]  lookup_valid;
  logic [7:0]  bypass_found;
  logic [55:0] bypass_reg;
  logic        blocked;

  logic [7:0]  read_valid;
  logic [7:0]  read_found;
  logic [55:0] read_reg;
  logic [63:0] read_source;

  logic [7:0]  select_valid;
  logic [63:0] select_source;
  logic [7:0]  select_win;
  logic [7:0]  operand_clk;

  // Capture issued tags
  always_ff @(posedge clk) begin
    lookup_valid <= iss_valid;
    lookup_tag <= iss_tag;
  end

  // Bypass same-cycle grants
  // Tags are compared from registers, and the late grant only steers the
  // result.
  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      logic [3:0] tag_match;
      logic [3:0] bypass;
      for (int port = 0; port < 4; port++) begin
        tag_match[port] = alloc_tag[8*port +: 8] == lookup_tag[8*slot +: 8];
        bypass[port] = tag_match[port] && alloc_grant[port];
      end
      bypass_found[slot] = lookup_found[slot] || |bypass;
      bypass_reg[7*slot +: 7] = lookup_reg[7*slot +: 7];
      for (int port = 0; port < 4; port++) begin
        if (bypass[port]) begin
          bypass_reg[7*slot +: 7] = {2'(port), alloc_index[5*port +: 5]};
        end
      end
    end
  end

  // Replay everything looked up in reset or recovery
  assign blocked = clk_reset || |recovery_stage;

  // Register lookup result
  always_ff @(posedge clk) begin
    read_valid <= lookup_valid;
    read_found <= bypass_found & {8{!blocked}};
    read_reg <= bypass_reg;
  end

  // Arbitrate bank read ports
  // The lowest requesting slot takes copy 0 and the next one copy 1. Each
  // slot records its macro port one-hot for the data select.
  always_comb begin
    read_source = '0;
    macro_read_enable = '0;
    macro_read_address = '0;
    for (int bank = 0; bank < 4; bank++) begin
      logic [7:0] request;
      logic [1:0] granted;
      granted = '0;
      for (int slot = 0; slot < 8; slot++) begin
        request[slot] = read_valid[slot] && read_found[slot] && read_reg[7*slot+5 +: 2] == 2'(bank);
      end
      for (int slot = 0; slot < 8; slot++) begin
        if (request[slot] && granted == 2'd0) begin
          read_source[8*slot + 2*bank] = 1'b1;
          macro_read_enable[2*bank] = 1'b1;
          macro_read_address[10*bank +: 5] = read_reg[7*slot +: 5];
        end
        if (request[slot] && granted == 2'd1) begin
          read_source[8*slot + 2*bank + 1] = 1'b1;
          macro_read_enable[2*bank + 1] = 1'b1;
          macro_read_address[10*bank + 5 +: 5] = read_reg[7*slot +: 5];
        end
        if (request[slot] && granted != 2'd2) begin
          granted = granted + 2'd1;
        end
      end
    end
  end

  // Register arbitration result
  always_ff @(posedge clk) begin
    select_valid <= read_valid;
    select_source <= read_source;
  end

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      select_win[slot] = |select_source[8*slot +: 8];
    end
  end

  // Answer
  always_ff @(posedge clk) begin
    opr_valid <= select_valid & select_win;
    opr_replay <= select_valid & ~select_win;
  end

  // Gate operand registers per slot
  // A slot's gate also opens for the cycle after an operand so that the
  // data returns to zero with its valid.
  for (genvar slot = 0; slot < 8; slot++) begin : gen_operand
    logic        enable;
    logic [63:0] operand;

    assign enable = select_win[slot] || opr_valid[slot] || clk_reset;

    // Select macro data
    // A losing slot selects no port and takes zero.
    always_comb begin
      operand = '0;
      for (int port = 0; port < 8; port++) begin
        if (select_source[8*slot + port]) begin
          operand = operand | macro_read_data[64*port +: 64];
        end
      end
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (operand_clk[slot])
    );

    always_ff @(posedge operand_clk[slot]) begin
      opr_data[64*slot +: 64] <= operand;
    end
  end

endmodule
