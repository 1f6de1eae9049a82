// ------------------------------------------------------------------
// tiny_tb.sv  Bench file named for the tiny case
// ------------------------------------------------------------------
// The stand-in simulator does not read it, but the split asks for a bench
// file that exists.
module tiny_tb;
endmodule
