// =============================================================================
// netlist.v : one chain of three flops, two on SRAM read data
// =============================================================================

module margilan_rve (clk,
    rst_n,
    scan_en,
    scan_in,
    scan_out,
    status_in);
 input clk;
 input rst_n;
 input scan_en;
 input scan_in;
 output scan_out;
 input status_in;

 wire \u_unit.stored[0] ;
 wire \u_unit.stored[1] ;
 wire net1;
 wire [1:0] \u_unit.read_data ;

 RM_IHPSG13_1P_256x32_c2_bm_bist \u_unit.u_memory.u_macro  (.A_CLK(clk),
    .A_DOUT({\u_unit.read_data [1],
    \u_unit.read_data [0]}));
 sg13g2_dlygate4sd3_1 hold1 (.A(\u_unit.read_data [0]),
    .X(net1));
 sg13g2_sdfrbpq_1 \u_unit.stored[0]_reg  (.Q(\u_unit.stored[0] ),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(scan_in),
    .D(net1),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_unit.stored[1]_reg  (.Q(\u_unit.stored[1] ),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(\u_unit.stored[0] ),
    .D(\u_unit.read_data [1]),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_unit.status_reg  (.Q(scan_out),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(\u_unit.stored[1] ),
    .D(status_in),
    .SCE(scan_en));
endmodule
