// ------------------------------------------------------------------
// pad_boxes.v   Pad cells as boxes of the chip-top check
// ------------------------------------------------------------------

// The reference writer refuses a driven inout pin of a pad cell
// (UTIL-011), so every pad cell is read as an empty box, with the pad
// pin of the bidirectional cell taken as an input. Both designs are
// then compared at the pins of all 64 pads.

// Signal pads
module sg13g2_IOPadIn (input pad, output p2c);
endmodule

module sg13g2_IOPadOut30mA (input c2p, output pad);
endmodule

module sg13g2_IOPadTriOut16mA (input c2p, input c2p_en, output pad);
endmodule

module sg13g2_IOPadInOut4mA (input pad, output p2c, input c2p, input c2p_en);
endmodule

// Supply pads
module sg13g2_IOPadVdd ();
endmodule

module sg13g2_IOPadVss ();
endmodule

module sg13g2_IOPadIOVdd ();
endmodule

module sg13g2_IOPadIOVss ();
endmodule
