// SRAM macro model, 256 x 128
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [256];

  // A write replaces the whole row, and the read port returns the row as it
  // was before the edge, as the macro's read-before-write timing does. With
  // ce_in low the output is unknown, as in the kit's model, so that logic
  // which uses read data from a cycle without an access shows up as X.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
