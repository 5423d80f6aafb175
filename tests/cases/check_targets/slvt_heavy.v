module slvt_case (a,
    y);
 input a;
 output y;

 wire n1;
 wire n2;
 wire n3;

 INVx1_ASAP7_75t_SL u1 (.A(a),
    .Y(n1));
 INVx1_ASAP7_75t_SL u2 (.A(n1),
    .Y(n2));
 BUFx2_ASAP7_75t_R u3 (.A(n2),
    .Y(n3));
 BUFx2_ASAP7_75t_L u4 (.A(n3),
    .Y(y));
endmodule
