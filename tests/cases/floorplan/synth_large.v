// Synthesized netlist case: sixteen color macros, over the target in the case's core
module iwan_wpd ();
  fakeram_256x64 u_color0 ();
  fakeram_256x64 u_color1 ();
  fakeram_256x64 u_color2 ();
  fakeram_256x64 u_color3 ();
  fakeram_256x64 u_color4 ();
  fakeram_256x64 u_color5 ();
  fakeram_256x64 u_color6 ();
  fakeram_256x64 u_color7 ();
  fakeram_256x64 u_color8 ();
  fakeram_256x64 u_color9 ();
  fakeram_256x64 u_color10 ();
  fakeram_256x64 u_color11 ();
  fakeram_256x64 u_color12 ();
  fakeram_256x64 u_color13 ();
  fakeram_256x64 u_color14 ();
  fakeram_256x64 u_color15 ();
endmodule
