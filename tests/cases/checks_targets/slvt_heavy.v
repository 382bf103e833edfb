// Four SLVT cells of ten, above the 32% share
module pfd_lane (a, y);
 input a;
 output y;
 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 wire n7;
 wire n8;
 wire n9;
 INVx1_ASAP7_75t_SL u1 (.A(a), .Y(n1));
 INVx1_ASAP7_75t_SL u2 (.A(n1), .Y(n2));
 BUFx2_ASAP7_75t_SL u3 (.A(n2), .Y(n3));
 BUFx2_ASAP7_75t_SL u4 (.A(n3), .Y(n4));
 INVx1_ASAP7_75t_R u5 (.A(n4), .Y(n5));
 INVx1_ASAP7_75t_R u6 (.A(n5), .Y(n6));
 BUFx2_ASAP7_75t_R u7 (.A(n6), .Y(n7));
 INVx1_ASAP7_75t_L u8 (.A(n7), .Y(n8));
 INVx1_ASAP7_75t_L u9 (.A(n8), .Y(n9));
 BUFx2_ASAP7_75t_L u10 (.A(n9), .Y(y));
 TAPCELL_ASAP7_75t_L tap1 ();
endmodule
