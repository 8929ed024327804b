// Row address of the carrier pair u, 2048 - u in the table and the buffers
module feed_row_address (
  input  logic [10:0] carrier,
  output logic [9:0] row
);

  // Carrier 1024 has eleven trailing zeros and lives in row 0
  always_comb begin
    row = '0;
    for (int zeros = 0; zeros < 10; zeros++) begin
      if (carrier[zeros] && (carrier & ((11'd1 << zeros) - 11'd1)) == '0) begin
        row = (10'd1 << (9 - zeros)) | 10'(carrier >> (zeros + 1));
      end
    end
  end

endmodule
