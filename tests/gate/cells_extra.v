// the kit's Liberty gives these two only as a statetable, which read_liberty cannot turn into logic
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE, CLK, SCE;
  reg enable;

  always_latch
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule

module sg13g2_lgcp_1 (GCLK, GATE, CLK);
  output GCLK;
  input GATE, CLK;
  reg enable;

  always_latch
    if (!CLK)
      enable = GATE;

  assign GCLK = CLK & enable;
endmodule

// pads with plain directions, because the kit's models make pad an inout, which the
// two-state build rejects on a top-level input port

module sg13g2_IOPadIn (pad, p2c);
  input pad;
  output p2c;
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut4mA (pad, c2p);
  output pad;
  input c2p;
  assign pad = c2p;
endmodule

module sg13g2_IOPadOut16mA (pad, c2p);
  output pad;
  input c2p;
  assign pad = c2p;
endmodule

module sg13g2_IOPadVdd ();
endmodule

module sg13g2_IOPadVss ();
endmodule

module sg13g2_IOPadIOVdd ();
endmodule

module sg13g2_IOPadIOVss ();
endmodule

module sg13g2_Corner ();
endmodule

module sg13g2_Filler1000 ();
endmodule

module sg13g2_Filler2000 ();
endmodule

module sg13g2_Filler4000 ();
endmodule

module sg13g2_Filler10000 ();
endmodule
