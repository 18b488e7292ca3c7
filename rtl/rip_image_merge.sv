// ----------------------------------------------------------------------------
// rip_image_merge.sv   Keep-nearest merge of one point into a word
// ----------------------------------------------------------------------------
module rip_image_merge (
  input  logic [63:0] old_word,
  input  logic [3:0]  hit,
  input  logic        parity,
  input  logic        live,
  input  logic [13:0] range_code,
  output logic [63:0] new_word
);

  logic [15:0] new_cell;

  assign new_cell = {parity, live, range_code};

  for (genvar index = 0; index < 4; index++) begin : g_cell
    logic [15:0] old_cell;
    logic        stale;
    logic        nearer;
    logic        replace;

    assign old_cell = old_word[16*index +: 16];

    // replace rule
    assign stale   = old_cell[15] != parity;
    assign nearer  = old_cell[13:0] > range_code;
    assign replace = hit[index] && (stale || nearer);

    assign new_word[16*index +: 16] = replace ? new_cell : old_cell;
  end

endmodule
