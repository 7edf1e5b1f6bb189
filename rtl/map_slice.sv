// Map slice of sixteen tags

module map_slice #(
  parameter int FIRST_TAG = 0,
  parameter int ENTRIES = 16
) (
  input  logic               clk,
  input  logic               clk_reset,
  input  logic               scan_en,
  input  logic               recovery,
  input  logic               restore_clear,

  // Allocation writes, port p writes bank p
  input  logic [3:0]         write_high_hit,
  input  logic [15:0]        write_low_nibble,
  input  logic [3:0]         write_enable,
  input  logic [19:0]        write_index,

  // Entry clears
  input  logic [ENTRIES-1:0] clear_vector,
  input  logic [ENTRIES-1:0] committed_vector,

  // Lookups
  input  logic [7:0]         read_high_hit,
  input  logic [31:0]        read_low_nibble,
  output logic [7:0]         read_found,
  output logic [55:0]        read_reg
);

  localparam int GROUPS = (ENTRIES + 7) / 8;

  logic [ENTRIES-1:0]   write_low_hit [4];
  logic [ENTRIES-1:0]   read_low_hit [8];
  logic [ENTRIES-1:0]   entry_valid;
  logic [7*ENTRIES-1:0] entry_reg;
  logic [ENTRIES-1:0]   entry_touch;
  logic [GROUPS-1:0]    group_clk;

  // Decode low nibbles
  // Only the entries of this slice are decoded, so that each slice holds its
  // own decoders beside its registers.
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      for (int port = 0; port < 4; port++) begin
        write_low_hit[port][entry] = write_low_nibble[4*port +: 4] == 4'(entry);
      end
      for (int slot = 0; slot < 8; slot++) begin
        read_low_hit[slot][entry] = read_low_nibble[4*slot +: 4] == 4'(entry);
      end
    end
  end

  // Entries
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : gen_entry
    localparam int TAG = FIRST_TAG + entry;
    logic [3:0] hit;
    logic [3:0] write;
    logic       clear;
    logic [6:0] write_reg;
    logic       valid;
    logic [6:0] register_id;

    for (genvar port = 0; port < 4; port++) begin : gen_port
      assign hit[port] = write_high_hit[port] && write_low_hit[port][entry];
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

    assign clear = clear_vector[entry] || (restore_clear && !committed_vector[entry]);
    assign entry_touch[entry] = |hit || clear;

    // Update entry
    // Tags below 32 hold the architectural registers after reset.
    always_ff @(posedge group_clk[entry / 8]) begin
      if (clk_reset) begin
        valid <= TAG < 32;
      end else if (|write) begin
        valid <= 1'b1;
      end else if (clear) begin
        valid <= 1'b0;
      end
    end

    if (TAG < 32) begin : gen_reset_reg
      always_ff @(posedge group_clk[entry / 8]) begin
        if (clk_reset) begin
          register_id <= {2'(TAG % 4), 5'(TAG / 4)};
        end else if (|write) begin
          register_id <= write_reg;
        end
      end
    end else begin : gen_data_reg
      always_ff @(posedge group_clk[entry / 8]) begin
        if (|write) begin
          register_id <= write_reg;
        end
      end
    end

    assign entry_valid[entry] = valid;
    assign entry_reg[7*entry +: 7] = register_id;
  end

  // Gate entries in groups of eight
  // Gates stay open in reset and recovery so that synchronous clears reach
  // every entry.
  for (genvar group = 0; group < GROUPS; group++) begin : gen_group
    localparam int LAST = (8 * group + 7 < ENTRIES) ? 8 * group + 7 : ENTRIES - 1;
    logic enable;

    assign enable = |entry_touch[LAST:8*group] || clk_reset || recovery;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (group_clk[group])
    );
  end

  // Select entries
  always_comb begin
    read_found = '0;
    read_reg = '0;
    for (int slot = 0; slot < 8; slot++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (read_high_hit[slot] && read_low_hit[slot][entry]) begin
          read_found[slot] = read_found[slot] | entry_valid[entry];
          read_reg[7*slot +: 7] = read_reg[7*slot +: 7] | entry_reg[7*entry +: 7];
        end
      end
    end
  end

endmodule
