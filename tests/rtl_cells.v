// library cells that the RTL instantiates, for simulations and proofs of the RTL
// netlist runs take these from the Liberty models instead

module TIEHIx1_ASAP7_75t_R (output H);
  assign H = 1'b1;
endmodule

module TIELOx1_ASAP7_75t_R (output L);
  assign L = 1'b0;
endmodule

module AND2x2_ASAP7_75t_R (output Y, input A, input B);
  assign Y = A & B;
endmodule
