// Clamp-low gates on VDD_AON for the nets leaving a switched partition

module ubc_clamp #(
  parameter WIDTH = 1
) (
  input              iso,
  input  [WIDTH-1:0] data_in,
  output [WIDTH-1:0] data_out
);

assign data_out = data_in & ~{WIDTH{iso}};

endmodule
