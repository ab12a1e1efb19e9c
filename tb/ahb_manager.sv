// AHB-Lite manager driver

`timescale 1ns / 1ps

module ahb_manager (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [7:0]  haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  import sumcheck_tb_pkg::*;

  localparam realtime DRIVE = 0.25;

  // A transfer to another subordinate owns hready during its data phase
  logic other_phase;
  logic other_ready;
  realtime last_edge;

  assign hready = other_phase ? other_ready : hreadyout;

  initial begin
    hsel = 0;
    haddr = '0;
    htrans = '0;
    hwrite = 0;
    hsize = 3'd2;
    hwdata = '0;
    other_phase = 0;
    other_ready = 1;
    last_edge = 0;
  end

  always @(posedge hclk)
    last_edge = $realtime;

  task automatic align();
    realtime offset;
    offset = $realtime - last_edge;
    if (offset < DRIVE - 0.001 || offset > DRIVE + 0.001) begin
      @(posedge hclk);
      #(DRIVE);
    end
  endtask

  task automatic present(input ahb_op_t op);
    hsel = op.select;
    haddr = op.address;
    htrans = op.trans;
    hwrite = op.write;
    hsize = op.size;
  endtask

  task automatic idle();
    hsel = 0;
    htrans = 2'b00;
    haddr = 8'($urandom());
    hwrite = 1'($urandom());
  endtask

  // Run transfers back to back, each address phase overlapping the previous data phase
  task automatic execute(input ahb_op_t ops[$], output ahb_result_t results[$]);
    int address_index;
    int data_index;
    int waits_left;
    results = {};
    foreach (ops[k])
      results.push_back('{data: '0, error: 0, finished: 0});
    align();
    address_index = 0;
    data_index = -1;
    waits_left = 0;
    present(ops[0]);
    forever begin
      bit moved;
      @(posedge hclk);
      moved = hready;
      if (moved) begin
        if (data_index >= 0) begin
          results[data_index].data = hrdata;
          results[data_index].error = hresp;
          results[data_index].finished = $realtime;
        end
        data_index = (address_index < ops.size() && ops[address_index].trans[1]) ? address_index : -1;
        address_index++;
      end
      #(DRIVE);
      if (moved) begin
        hwdata = (data_index >= 0 && ops[data_index].write) ? ops[data_index].data : $urandom();
        other_phase = data_index >= 0 && !ops[data_index].select;
        waits_left = other_phase ? ops[data_index].other_waits : 0;
        if (address_index < ops.size())
          present(ops[address_index]);
        else
          idle();
        if (data_index < 0 && address_index >= ops.size()) begin
          other_phase = 0;
          other_ready = 1;
          break;
        end
      end
      other_ready = waits_left == 0;
      if (waits_left > 0)
        waits_left--;
    end
  endtask

  // Request server, which keeps the inlined callers small
  ahb_op_t request_ops[$];
  ahb_result_t request_results[$];
  bit request_pending = 0;

  initial
    forever begin
      wait (request_pending);
      execute(request_ops, request_results);
      request_pending = 0;
    end

  task automatic run(input ahb_op_t ops[$], output ahb_result_t results[$]);
    request_ops = ops;
    request_pending = 1;
    wait (!request_pending);
    results = request_results;
  endtask

  function automatic ahb_op_t op(bit write, logic [7:0] address, logic [31:0] data = '0);
    return '{select: 1, trans: 2'b10, write: write, address: address, size: 3'd2, data: data, other_waits: 0};
  endfunction

  task automatic write(input logic [7:0] address, input logic [31:0] data, output bit error);
    ahb_result_t results[$];
    run('{op(1, address, data)}, results);
    error = results[0].error;
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] data);
    ahb_result_t results[$];
    run('{op(0, address)}, results);
    data = results[0].data;
    if (results[0].error)
      report_error($sformatf("read of 0x%02h got ERROR", address));
  endtask

  // Write followed by a read in the next transfer
  task automatic write_read(input logic [7:0] write_address, input logic [31:0] data,
                            input logic [7:0] read_address, output bit error, output logic [31:0] read_data,
                            output realtime written);
    ahb_result_t results[$];
    run('{op(1, write_address, data), op(0, read_address)}, results);
    error = results[0].error;
    written = results[0].finished;
    read_data = results[1].data;
    if (results[1].error)
      report_error($sformatf("read of 0x%02h got ERROR", read_address));
  endtask

endmodule
