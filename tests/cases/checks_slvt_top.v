// Top with one slice and two cells of its own
module wdb_top (a,
    y);
 input a;
 output y;

 wire n1;
 wire n2;

 BUFx2_ASAP7_75t_L u_input (.A(a),
    .Y(n1));
 wdb_slice u_slice0 (.a(n1),
    .y(n2));
 BUFx2_ASAP7_75t_R u_output (.A(n2),
    .Y(y));
endmodule
