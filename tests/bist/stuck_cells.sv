// Two stuck cells in the wait-list macro of bank 1 (macro 5) for revision D's bench run test=bist +stuck_cells,
// written over after every write edge while the bench asks for them. It reaches into the slice's macro model, which
// the bench itself may not do, so it stands beside the bench as a second top module.
module grimma_stuck_cells;
  always @(negedge grimma_op_tb.core_clk)
    if (grimma_op_tb.stuck_cells) begin
      grimma_op_tb.dut.u_node_sram_1.u_macro.mem[0][17] = 1'b1;
      grimma_op_tb.dut.u_node_sram_1.u_macro.mem[77][40] = 1'b0;
    end
endmodule
