// ============================================================================
// erodium_metal_rev.sv : metal-programmable revision field
// ============================================================================
//
// Each bit has its own pair of tie cells, one high and one low, side by
// side in the layout; the bit's net is joined to one of them. A metal-only
// change moves that joint to the other cell of the pair, so the field can
// take any value without a change of the base layers. VALUE is the value of
// the base layers. Synthesis and the layout flow keep both cells of every
// pair, the one that drives nothing too.

module erodium_metal_rev #(
  parameter int               WIDTH = 4,
  parameter logic [WIDTH-1:0] VALUE = '0
) (
  output logic [WIDTH-1:0] metal_rev
);

  for (genvar b = 0; b < WIDTH; b++) begin : g_bit
    // One of the two drives nothing until a metal change joins it
    /* verilator lint_off UNUSEDSIGNAL */
    logic high;
    logic low;
    /* verilator lint_on UNUSEDSIGNAL */

    sg13g2_tiehi u_tiehi (.L_HI(high));
    sg13g2_tielo u_tielo (.L_LO(low));

    assign metal_rev[b] = VALUE[b] ? high : low;
  end

endmodule
