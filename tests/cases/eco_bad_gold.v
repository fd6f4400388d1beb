// Revision netlist cut at its registers: the next state of one register
module gold(p_load, q_count_0_, q_count_1_, d_count_1_);
  input p_load;
  input q_count_0_;
  input q_count_1_;
  output d_count_1_;
  wire n0;
  assign n0 = (~q_count_0_ & ~q_count_1_) | (q_count_0_ & q_count_1_);
  assign d_count_1_ = p_load | n0;
endmodule
