// Synthesized netlist case: one color macro, well under the target in the case's core
module iwan_wpd ();
  fakeram_256x64 u_color ();
endmodule
