// Ports of the faulty abstract case
module nvmc (bank0_addr,
    bank2_addr,
    clk,
    s_axi_arvalid);
 output [0:0] bank0_addr;
 output [0:0] bank2_addr;
 input clk;
 input s_axi_arvalid;

endmodule
