// ----------------------------------------------------------------------------
// sync_reset_map.v : enable over reset, so the clock gate sees both
// ----------------------------------------------------------------------------

// A flop whose synchronous reset overrides its enable is rewritten as one
// whose enable overrides the reset, with the reset added to the enable.
// The behaviour is the same, and clockgate can then take the flop.

module \$_SDFFE_PP0P_ (input D, input C, input R, input E, output Q);
  \$_SDFFCE_PP0P_ _TECHMAP_REPLACE_ (.D(D), .C(C), .R(R), .E(E | R), .Q(Q));
endmodule

module \$_SDFFE_PP0N_ (input D, input C, input R, input E, output Q);
  \$_SDFFCE_PP0N_ _TECHMAP_REPLACE_ (.D(D), .C(C), .R(R), .E(E & ~(R)), .Q(Q));
endmodule

module \$_SDFFE_PP1P_ (input D, input C, input R, input E, output Q);
  \$_SDFFCE_PP1P_ _TECHMAP_REPLACE_ (.D(D), .C(C), .R(R), .E(E | R), .Q(Q));
endmodule

module \$_SDFFE_PP1N_ (input D, input C, input R, input E, output Q);
  \$_SDFFCE_PP1N_ _TECHMAP_REPLACE_ (.D(D), .C(C), .R(R), .E(E & ~(R)), .Q(Q));
endmodule

module \$_SDFFE_PN0P_ (input D, input C, input R, input E, output Q);
  \$_SDFFCE_PN0P_ _TECHMAP_REPLACE_ (.D(D), .C(C), .R(R), .E(E | ~R), .Q(Q));
endmodule

module \$_SDFFE_PN0N_ (input D, input C, input R, input E, output Q);
  \$_SDFFCE_PN0N_ _TECHMAP_REPLACE_ (.D(D), .C(C), .R(R), .E(E & ~(~R)), .Q(Q));
endmodule

module \$_SDFFE_PN1P_ (input D, input C, input R, input E, output Q);
  \$_SDFFCE_PN1P_ _TECHMAP_REPLACE_ (.D(D), .C(C), .R(R), .E(E | ~R), .Q(Q));
endmodule

module \$_SDFFE_PN1N_ (input D, input C, input R, input E, output Q);
  \$_SDFFCE_PN1N_ _TECHMAP_REPLACE_ (.D(D), .C(C), .R(R), .E(E & ~(~R)), .Q(Q));
endmodule
