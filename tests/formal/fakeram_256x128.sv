// Bank macro with one tracked word

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  // Left open here: each becomes a free value, which the miter ties to its tracked word and its shared read data
  logic         tracked;
  logic [7:0]   tracked_address;
  logic [127:0] other_word;

  logic [127:0] word;

  wire hit = tracked & (addr_in == tracked_address);

  // Read the old contents on every enabled edge, a write included, as the kit model does
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= hit ? word : other_word;
      if (we_in & hit) begin
        word <= wd_in;
      end
    end
  end

endmodule
