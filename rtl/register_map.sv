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

  localparam int SLICES = (NUM_TAGS + 15) / 16;

  logic [15:0]          write_high_hit [4];
  logic [15:0]          write_low_nibble;
  logic [15:0]          read_high_hit [8];
  logic [31:0]          read_low_nibble;
  logic [8*SLICES-1:0]  slice_found;
  logic [56*SLICES-1:0] slice_reg;
  logic                 recovery;
  logic                 restore_clear;

  assign recovery = |recovery_stage;

  // Clear tags that are not committed at the end of recovery
  // The free queue has drained by the last recovery cycle, so the committed
  // vector is exact there.
  assign restore_clear = recovery_stage[3];

  // Decode slice selects
  // Each tag is split into two nibbles. The high nibble picks a slice of
  // sixteen tags and is decoded here, one select line per slice.
  always_comb begin
    for (int value = 0; value < 16; value++) begin
      for (int port = 0; port < 4; port++) begin
        write_high_hit[port][value] = write_request[port] && write_tag[8*port+4 +: 4] == 4'(value);
      end
      for (int slot = 0; slot < 8; slot++) begin
        read_high_hit[slot][value] = read_tag[8*slot+4 +: 4] == 4'(value);
      end
    end
  end

  // Pass low nibbles in binary
  // The low nibble picks an entry inside the slice, and each slice decodes it
  // for its own entries. Decoded here in run S3, its 192 one-hot lines ran the
  // whole map band, where detailed routing did not converge.
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      write_low_nibble[4*port +: 4] = write_tag[8*port +: 4];
    end
    for (int slot = 0; slot < 8; slot++) begin
      read_low_nibble[4*slot +: 4] = read_tag[8*slot +: 4];
    end
  end

  // Slices
  // Each slice keeps its select logic to itself, so that synthesis builds the
  // lookup of sixteen neighbouring tags in one place.
  for (genvar slice = 0; slice < SLICES; slice++) begin : gen_slice
    localparam int FIRST = 16 * slice;
    localparam int ENTRIES = (FIRST + 16 <= NUM_TAGS) ? 16 : NUM_TAGS - FIRST;
    logic [3:0] slice_write_hit;
    logic [7:0] slice_read_hit;

    for (genvar port = 0; port < 4; port++) begin : gen_write
      assign slice_write_hit[port] = write_high_hit[port][slice];
    end

    for (genvar slot = 0; slot < 8; slot++) begin : gen_read
      assign slice_read_hit[slot] = read_high_hit[slot][slice];
    end

    map_slice #(
      .FIRST_TAG (FIRST),
      .ENTRIES   (ENTRIES)
    ) u_slice (
      .clk              (clk),
      .clk_reset        (clk_reset),
      .scan_en          (scan_en),
      .recovery         (recovery),
      .restore_clear    (restore_clear),
      .write_high_hit   (slice_write_hit),
      .write_low_nibble (write_low_nibble),
      .write_enable     (write_enable),
      .write_index      (write_index),
      .clear_vector     (clear_vector[FIRST +: ENTRIES]),
      .committed_vector (committed_vector[FIRST +: ENTRIES]),
      .read_high_hit    (slice_read_hit),
      .read_low_nibble  (read_low_nibble),
      .read_found       (slice_found[8*slice +: 8]),
      .read_reg         (slice_reg[56*slice +: 56])
    );
  end

  // Merge slices
  // A tag beyond NUM_TAGS selects nothing and reads as not found.
  always_comb begin
    read_found = '0;
    read_reg = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      read_found = read_found | slice_found[8*slice +: 8];
      read_reg = read_reg | slice_reg[56*slice +: 56];
    end
  end

endmodule
