// Simulation model of fakeram7_256x256, 256 words of 256 bits with one access a cycle: a plain
// write (the kit's model ORs each write into the old word), read data held while idle.
module fakeram7_256x256 (
  output reg [255:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [255:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [255:0] memory [0:255];
  integer word;

  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      memory[addr_in] <= wd_in;
    end else if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= memory[addr_in];
    end else if (ce_in !== 1'b0) begin
      // With an unknown enable or address, the read data and every word that
      // may have been written become unknown, so that reset faults show as X.
      rd_out <= {256{1'bx}};
      if (we_in !== 1'b0) begin
        if (^addr_in === 1'bx) begin
          for (word = 0; word < 256; word = word + 1)
            memory[word] <= {256{1'bx}};
        end else begin
          memory[addr_in] <= {256{1'bx}};
        end
      end
    end
  end

endmodule
