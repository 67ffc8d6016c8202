// The pads as plain wires, so that clocks and held inputs pass them.
module sg13g2_IOPadIn (input pad, output p2c);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (input c2p, output pad);
  assign pad = c2p;
endmodule

module sg13g2_IOPadOut30mA (input c2p, output pad);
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
