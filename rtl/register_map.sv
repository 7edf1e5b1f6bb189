// Tag to register map

module register_map #(
  parameter int NUM_TAGS = 128
) (
  input  logic                clk,
  input  logic                clk_reset,
  input  logic                scan_en,
  input  logic [3:0]          recovery_stage,

  // Allocation writes, port p writes bank p
  input  logic [3:0]          write_request,
  input  logic [3:0]          write_enable,
  input  logic [31:0]         write_tag,
  input  logic [19:0]         write_index,

  // Entry clears
  input  logic [NUM_TAGS-1:0] clear_vector,
  input  logic [NUM_TAGS-1:0] committed_vector,

  // Lookups
  input  logic [63:0]         read_tag,
  output logic [7:0]          read_found,
  output logic [55:0]         read_reg
);

  localparam int GROUPS = (NUM_TAGS + 7) / 8;

  logic [NUM_TAGS-1:0]   entry_valid;
  logic [7*NUM_TAGS-1:0] entry_reg;
  logic [NUM_TAGS-1:0]   entry_touch;
  logic [4*NUM_TAGS-1:0] write_hit;
  logic [8*NUM_TAGS-1:0] read_select;
  logic [GROUPS-1:0]     group_clk;
  logic                  recovery;
  logic                  restore_clear;

  assign recovery = |recovery_stage;

  // Clear tags that are not committed at the end of recovery
  // The free queue has drained by the last recovery cycle, so the committed
  // vector is exact there.
  assign restore_clear = recovery_stage[3];

  // Decode write tags early
  // Each tag is split into two nibbles so that one decode per port serves
  // every entry.
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      logic [15:0] high_hit;
      logic [15:0] low_hit;
      for (int value = 0; value < 16; value++) begin
        high_hit[value] = write_request[port] && write_tag[8*port+4 +: 4] == 4'(value);
        low_hit[value] = write_tag[8*port +: 4] == 4'(value);
      end
      for (int tag = 0; tag < NUM_TAGS; tag++) begin
        write_hit[NUM_TAGS*port + tag] = high_hit[tag / 16] && low_hit[tag % 16];
      end
    end
  end

  // Entries
  for (genvar tag = 0; tag < NUM_TAGS; tag++) begin : gen_entry
    logic [3:0] hit;
    logic [3:0] write;
    logic       clear;
    logic [6:0] write_reg;
    logic       valid;
    logic [6:0] register_id;

    for (genvar port = 0; port < 4; port++) begin : gen_port
      assign hit[port] = write_hit[NUM_TAGS*port + tag];
      assign write[port] = hit[port] && write_enable[port];
    end

    // Select written register
    always_comb begin
      write_reg = '0;
      for (int port = 0; port < 4; port++) begin
        if (write[port]) begin
          write_reg = write_reg | {2'(port), write_index[5*port +: 5]};
        end
      end
    end

    assign clear = clear_vector[tag] || (restore_clear && !committed_vector[tag]);
    assign entry_touch[tag] = |hit || clear;

    // Update entry
    // Tags below 32 hold the architectural registers after reset.
    always_ff @(posedge group_clk[tag / 8]) begin
      if (clk_reset) begin
        valid <= tag < 32;
      end else if (|write) begin
        valid <= 1'b1;
      end else if (clear) begin
        valid <= 1'b0;
      end
    end

    if (tag < 32) begin : gen_reset_reg
      always_ff @(posedge group_clk[tag / 8]) begin
        if (clk_reset) begin
          register_id <= {2'(tag % 4), 5'(tag / 4)};
        end else if (|write) begin
          register_id <= write_reg;
        end
      end
    end else begin : gen_data_reg
      always_ff @(posedge group_clk[tag / 8]) begin
        if (|write) begin
          register_id <= write_reg;
        end
      end
    end

    assign entry_valid[tag] = valid;
    assign entry_reg[7*tag +: 7] = register_id;
  end

  // Gate entries in groups of eight
  // Gates stay open in reset and recovery so that synchronous clears reach
  // every entry.
  for (genvar group = 0; group < GROUPS; group++) begin : gen_group
    localparam int LAST = (8 * group + 7 < NUM_TAGS) ? 8 * group + 7 : NUM_TAGS - 1;
    logic enable;

    assign enable = |entry_touch[LAST:8*group] || clk_reset || recovery;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (group_clk[group])
    );
  end

  // Decode lookup tags
  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      logic [15:0] high_hit;
      logic [15:0] low_hit;
      for (int value = 0; value < 16; value++) begin
        high_hit[value] = read_tag[8*slot+4 +: 4] == 4'(value);
        low_hit[value] = read_tag[8*slot +: 4] == 4'(value);
      end
      for (int tag = 0; tag < NUM_TAGS; tag++) begin
        read_select[NUM_TAGS*slot + tag] = high_hit[tag / 16] && low_hit[tag % 16];
      end
    end
  end

  // Select entries
  // A tag beyond NUM_TAGS selects nothing and reads as not found.
  always_comb begin
    read_found = '0;
    read_reg = '0;
    for (int slot = 0; slot < 8; slot++) begin
      for (int tag = 0; tag < NUM_TAGS; tag++) begin
        if (read_select[NUM_TAGS*slot + tag]) begin
          read_found[slot] = read_found[slot] | entry_valid[tag];
          read_reg[7*slot +: 7] = read_reg[7*slot +: 7] | entry_reg[7*tag +: 7];
        end
      end
    end
  end

endmodule
