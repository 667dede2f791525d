// flat timing must refuse a top whose partitions resolve to no netlist
module pim_top (core_clk);
  input core_clk;
  pim_partition u_part0 (.core_clk(core_clk));
  pim_partition u_part1 (.core_clk(core_clk));
  pim_partition u_part2 (.core_clk(core_clk));
  pim_partition u_part3 (.core_clk(core_clk));
  pim_partition u_part4 (.core_clk(core_clk));
  pim_partition u_part5 (.core_clk(core_clk));
  pim_partition u_part6 (.core_clk(core_clk));
  pim_partition u_part7 (.core_clk(core_clk));
endmodule
