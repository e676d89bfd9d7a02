// Host side of the engine: AHB-Lite, interrupt and the replay reset
`timescale 1ns / 1ps

interface tb_host_if (
  input logic hclk
);
  logic        rst_n;
  logic        hreset_n;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  logic        irq;
endinterface
