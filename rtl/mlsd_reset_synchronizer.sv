module mlsd_reset_synchronizer (
  input  logic clock,
  input  logic reset_n_async,
  input  logic test_mode,
  output logic reset_n
);

  logic first_n;
  logic second_n;
  logic bypass_n;
  logic delayed_n;

  // asynchronously cleared pair
  always_ff @(posedge clock or negedge reset_n_async) begin
    if (!reset_n_async) begin
      first_n <= 1'b0;
      second_n <= 1'b0;
    end else begin
      first_n <= 1'b1;
      second_n <= first_n;
    end
  end

  // scan bypass of the unscanned pair
  assign bypass_n = test_mode ? reset_n_async : second_n;

  // the raw reset falls at any point of the cycle, so two ordinary flops
  // follow and every synchronous reset is taken from the last one
  always_ff @(posedge clock) begin
    delayed_n <= bypass_n;
    reset_n <= delayed_n;
  end

endmodule
