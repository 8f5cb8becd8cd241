// APB3 master; accesses queue up and run one at a time
`timescale 1ns / 1ps
module ecr_tb_apb (
  input  logic        pclk,
  output logic [11:0] paddr,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  typedef struct {
    logic [11:0] address;
    bit write;
    logic [31:0] data;
    int hold_cycles;
  } request_t;

  request_t requests [$];
  logic [31:0] result_data [int];
  bit result_error [int];
  bit result_ready [int];
  realtime result_time [int];
  int issued = 0;
  int wait_limit = 4000;
  bit active = 0;

  initial begin
    paddr = '0;
    psel = 0;
    penable = 0;
    pwrite = 0;
    pwdata = '0;
  end

  // Queue an access and return its ticket. A nonzero hold_cycles keeps the
  // access phase for that many cycles whatever pready does.
  function automatic int post(logic [11:0] address, bit write, logic [31:0] data, int hold_cycles = 0);
    request_t r;
    r.address = address;
    r.write = write;
    r.data = data;
    r.hold_cycles = hold_cycles;
    requests.push_back(r);
    issued++;
    return issued - 1;
  endfunction

  initial begin
    int ticket;
    ticket = 0;
    forever begin
      request_t r;
      int waited;
      bit ready_seen;
      while (requests.size() == 0) @(posedge pclk);
      r = requests.pop_front();
      active = 1;
      #1;
      paddr = r.address;
      pwrite = r.write;
      pwdata = r.write ? r.data : 32'($urandom);
      psel = 1;
      penable = 0;
      @(posedge pclk);
      #1;
      penable = 1;
      waited = 0;
      ready_seen = 0;
      forever begin
        @(posedge pclk);
        waited++;
        if (pready) ready_seen = 1;
        if (r.hold_cycles > 0 ? waited >= r.hold_cycles : pready) break;
        if (waited > wait_limit) begin
          ecr_tb_env_pkg::fail($sformatf("APB access to %h not completed in %0d cycles", r.address, wait_limit));
          break;
        end
      end
      result_data[ticket] = r.hold_cycles > 0 ? 32'(ready_seen) : prdata;
      result_error[ticket] = pslverr;
      result_time[ticket] = $realtime;
      result_ready[ticket] = 1;
      ticket++;
      #1;
      psel = 0;
      penable = 0;
      pwrite = 0;
      active = 0;
    end
  end

  task automatic wait_idle();
    while (active || requests.size() > 0) @(posedge pclk);
  endtask

  task automatic wait_ticket(input int ticket, output logic [31:0] data, output bit error);
    while (!result_ready.exists(ticket)) @(posedge pclk);
    data = result_data[ticket];
    error = result_error[ticket];
  endtask

  task automatic access(input logic [11:0] address, input bit write, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit error);
    wait_ticket(post(address, write, wdata), rdata, error);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    access(address, 1, data, unused, error);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output bit error);
    access(address, 0, '0, data, error);
  endtask

  // A transfer held for some cycles; reports whether pready rose
  task automatic hold_transfer(input logic [11:0] address, input int cycles, output bit completed);
    logic [31:0] seen;
    bit error;
    wait_ticket(post(address, 0, '0, cycles), seen, error);
    completed = seen[0];
  endtask

endmodule
