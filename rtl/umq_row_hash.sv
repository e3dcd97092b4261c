// Seeded row hash of one index table
module umq_row_hash #(
  parameter int TABLE = 0
) (
  input  logic [63:0] key,
  input  logic [31:0] seed,
  output logic [7:0]  row
);

  logic [63:0] mixed;
  logic [63:0] folded;

  assign mixed = key ^ {seed, seed};

  // nonlinear step
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      folded[i] = mixed[i] ^ (~mixed[(i + 1) % 64] & mixed[(i + 2) % 64]);
    end
  end

  // fold to eight bits, table 1 rotates each byte by its index
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      row[j] = 1'b0;
      for (int k = 0; k < 8; k++) begin
        if (TABLE == 0) begin
          row[j] = row[j] ^ folded[8 * k + j];
        end else begin
          row[j] = row[j] ^ folded[8 * k + (j + k) % 8];
        end
      end
    end
  end

endmodule
