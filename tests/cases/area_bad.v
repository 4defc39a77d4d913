module tile(a, y);
  input a;
  output y;
  BUFx2_ASAP7_75t_L \u_port.u_buffer  (
    .A(a),
    .Y(y)
  );
  DECAPx10_ASAP7_75t_L _1_ ();
endmodule
