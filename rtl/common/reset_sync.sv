// Reset synchronizer, asserted asynchronously and released on the local clock.
// The chain starts set, as its asynchronous set leaves it, so the reset is asserted from
// configuration and also in a simulation whose cause is high from time zero, with no edge.
module reset_sync (
  input  logic clk,
  input  logic rst_in,
  output logic rst_out
);

  (* async_reg = "true" *) logic [2:0] chain;

  initial chain = '1;

  always_ff @(posedge clk or posedge rst_in)
    if (rst_in) chain <= '1;
    else        chain <= {chain[1:0], 1'b0};

  assign rst_out = chain[2];

endmodule
