module tae_twiddle_rom #(
  parameter int PORTS = 6
) (
  input  logic                clock,
  input  logic                inverse,
  input  logic [PORTS*12-1:0] angle,
  output logic [PORTS*32-1:0] twiddle
);

  `include "tae_twiddle_table.svh"

  for (genvar i = 0; i < PORTS; i++) begin : g_port
    logic [11:0] angle_reg;
    logic        inverse_reg;
    logic [9:0]  index;
    logic [9:0]  index_reg;
    logic [2:0]  octant_reg;
    logic [28:0] entry_reg;
    logic [2:0]  entry_octant_reg;
    logic [14:0] cosine;
    logic [14:0] sine;
    logic        swap;
    logic        negate_re;
    logic        negate_im;
    logic [15:0] part_re;
    logic [15:0] part_im;

    // angle, and a copy of the mode, which holds through a transform
    always_ff @(posedge clock) begin
      angle_reg <= angle[12*i +: 12];
      inverse_reg <= inverse;
    end

    // fold into the first octant
    // Odd octants run backwards from 512, so offset 0 of an odd octant reads entry 512.
    assign index = angle_reg[9] ? 10'd512 - {1'b0, angle_reg[8:0]} : {1'b0, angle_reg[8:0]};

    always_ff @(posedge clock) begin
      index_reg <= index;
      octant_reg <= angle_reg[11:9];
    end

    // table
    always_ff @(posedge clock) begin
      entry_reg <= twiddle_entry(index_reg);
      entry_octant_reg <= octant_reg;
    end

    // symmetry
    assign cosine = entry_reg[28:14];
    assign sine = {1'b0, entry_reg[13:0]};
    assign swap = entry_octant_reg[0] ^ entry_octant_reg[1];
    assign negate_re = entry_octant_reg[1] ^ entry_octant_reg[2];
    assign negate_im = entry_octant_reg[2] ^ !inverse_reg;
    assign part_re = {1'b0, swap ? sine : cosine};
    assign part_im = {1'b0, swap ? cosine : sine};

    always_ff @(posedge clock) begin
      twiddle[32*i +: 16] <= negate_re ? -part_re : part_re;
      twiddle[32*i+16 +: 16] <= negate_im ? -part_im : part_im;
    end
  end

endmodule
