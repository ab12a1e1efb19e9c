// AHB-Lite response checker

`timescale 1ns / 1ps

module ahb_checker (
  input logic       hclk,
  input logic       hresetn,
  input logic       hsel,
  input logic [7:0] haddr,
  input logic       hwrite,
  input logic [1:0] htrans,
  input logic       hready,
  input logic       hreadyout,
  input logic       hresp
);

  import sumcheck_tb_pkg::*;

  bit data_phase = 0;
  logic [7:0] data_address = '0;
  bit data_write = 0;
  bit first_error = 0;
  int responses = 0;
  int errors_seen = 0;
  int waits = 0;

  always @(posedge hclk) begin
    if (!hresetn) begin
      data_phase = 0;
      first_error = 0;
      waits = 0;
    end else begin
      // check the response of the cycle that ends here
      // a COMMAND write takes exactly one wait state, since its code is only known in the data phase
      if (!hreadyout && !hresp && !(data_write && data_address == 8'h00 && waits == 0))
        report_error($sformatf("wait state with an OKAY response in the data phase of a %s 0x%02h",
                               data_write ? "write to" : "read of", data_address));
      if (data_phase && hreadyout && !hresp && data_write && data_address == 8'h00 && waits != 1)
        report_error("COMMAND write completed without its one wait state");
      if (first_error && !(hresp && hreadyout))
        report_error("ERROR response without its second cycle");
      if (hresp && hreadyout && !first_error)
        report_error("ERROR response without its first cycle");
      if (!data_phase && (!hreadyout || hresp))
        report_error("response driven with no transfer in its data phase");
      if (data_phase && hreadyout) begin
        responses++;
        errors_seen += hresp;
      end

      // track the next data phase
      first_error = hresp && !hreadyout;
      waits = hreadyout ? 0 : waits + 1;
      if (hready) begin
        data_phase = hsel && htrans[1];
        data_address = haddr;
        data_write = hwrite;
      end
    end
  end

endmodule
