// Isolation clamp
module cell_clamp (
  input  wire data,
  input  wire enable,
  output wire clamped
);

  AND2x2_ASAP7_75t_R u_and (
    .A(data),
    .B(enable),
    .Y(clamped)
  );

endmodule
