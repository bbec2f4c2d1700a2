`timescale 1ns/1ps

// APB3 master with one access at a time
module ecmp_apb_master (
    input  logic        pclk,
    output logic        psel,
    output logic        penable,
    output logic        pwrite,
    output logic [11:0] paddr,
    output logic [31:0] pwdata,
    input  logic [31:0] prdata,
    input  logic        pready,
    input  logic        pslverr
);

  bit locked;

  // Bus values as they were at the last edge. A task resumed by the edge
  // can run after the design's updates of that edge, so it reads these.
  event sampled;
  realtime     sampled_ns;
  logic [31:0] sampled_prdata;
  logic        sampled_pready;
  logic        sampled_pslverr;

  always @(posedge pclk) begin
    sampled_ns = $realtime;
    sampled_prdata = prdata;
    sampled_pready = pready;
    sampled_pslverr = pslverr;
    -> sampled;
  end

  initial begin
    sampled_ns = 0.0;
    locked = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
  end

  // With start_now set, the setup phase begins at once instead of at the
  // next edge, so an access can fall in the first cycle after a reset.
  task automatic access(input bit write, input bit [11:0] address, input bit [31:0] data,
                        input bit start_now, output bit [31:0] read_data, output bit error,
                        output bit completed);
    int waits;
    while (locked) @(sampled);
    locked = 1'b1;
    if (!start_now) @(sampled);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= data;

    @(sampled);
    penable <= 1'b1;

    @(sampled);
    waits = 0;
    while (!sampled_pready && waits < 100) begin
      waits++;
      @(sampled);
    end
    completed = sampled_pready;
    read_data = sampled_prdata;
    error = sampled_pslverr;
    psel <= 1'b0;
    penable <= 1'b0;
    pwdata <= 32'h0;
    locked = 1'b0;
  endtask

endmodule
