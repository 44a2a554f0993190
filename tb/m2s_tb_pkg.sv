// Register-bus transactions of the testbench's AXI4-Lite master
package m2s_tb_pkg;

  class axi_transaction;
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    longint start_edge;
    int ready_delay;
    bit check;
    bit allow_slverr;
    bit abandoned;
    bit accepted;
    bit done;
    logic [1:0] response;
    logic [31:0] read_data;
    longint accept_edge;
    longint response_edge;

    function new(bit is_write, logic [11:0] register_address, logic [31:0] write_data, logic [3:0] write_strobe);
      write = is_write;
      address = register_address;
      data = write_data;
      strobe = write_strobe;
      start_edge = 0;
      ready_delay = 0;
      check = 1;
      allow_slverr = 0;
      abandoned = 0;
      accepted = 0;
      done = 0;
      response = '0;
      read_data = '0;
      accept_edge = 0;
      response_edge = 0;
    endfunction
  endclass

endpackage
