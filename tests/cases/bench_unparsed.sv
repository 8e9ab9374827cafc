// ===========================================================================
// bench_unparsed.sv  Bench file that does not compile
// ===========================================================================

// The statement has no semicolon, so the compile of the bench stops here
module ann_bench_unparsed;
  initial $display("unparsed")
endmodule
