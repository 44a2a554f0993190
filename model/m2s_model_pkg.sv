// Reference model of the M2S path: decode, translation, registers and expected traffic
package m2s_model_pkg;

  // Slot types
  localparam logic [1:0] TYPE_EMPTY = 2'd0;
  localparam logic [1:0] TYPE_REQ = 2'd1;
  localparam logic [1:0] TYPE_RWD = 2'd2;
  localparam logic [1:0] TYPE_DATA = 2'd3;

  localparam int CLASS_REQ = 0;
  localparam int CLASS_RWD = 1;

  localparam int PORTS = 4;
  localparam int WINDOWS = 8;

  // Credit pools returned at enable
  localparam int POOL_REQ = 32;
  localparam int POOL_RWD = 32;
  localparam int POOL_DATA = 64;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_LINK_MODE = 12'h008;
  localparam logic [11:0] ADDR_DROP_COUNT = 12'h010;
  localparam logic [11:0] ADDR_DROP_ADDR_LO = 12'h014;
  localparam logic [11:0] ADDR_DROP_ADDR_HI = 12'h018;
  localparam logic [11:0] ADDR_FORMAT_ERRORS = 12'h01C;
  localparam logic [11:0] ADDR_WINDOW = 12'h100;
  localparam logic [11:0] ADDR_EGRESS = 12'h200;

  localparam logic [31:0] ID_VALUE = 32'h4D32_5301;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  localparam logic [31:0] WINDOW_CTRL_MASK = 32'h0000_FF77;

  function automatic logic [11:0] window_base_addr(int n);
    return ADDR_WINDOW + 12'(16 * n);
  endfunction

  function automatic logic [11:0] window_size_addr(int n);
    return ADDR_WINDOW + 12'(16 * n + 4);
  endfunction

  function automatic logic [11:0] window_dev_base_addr(int n);
    return ADDR_WINDOW + 12'(16 * n + 8);
  endfunction

  function automatic logic [11:0] window_ctrl_addr(int n);
    return ADDR_WINDOW + 12'(16 * n + 12);
  endfunction

  function automatic logic [11:0] flit_mode_addr(int k);
    return ADDR_EGRESS + 12'(32 * k);
  endfunction

  function automatic logic [11:0] req_limit_addr(int k);
    return ADDR_EGRESS + 12'(32 * k + 4);
  endfunction

  function automatic logic [11:0] rwd_limit_addr(int k);
    return ADDR_EGRESS + 12'(32 * k + 8);
  endfunction

  function automatic logic [11:0] req_out_addr(int k);
    return ADDR_EGRESS + 12'(32 * k + 12);
  endfunction

  function automatic logic [11:0] rwd_out_addr(int k);
    return ADDR_EGRESS + 12'(32 * k + 16);
  endfunction

  // Window control word
  function automatic logic [31:0] window_ctrl(bit enable, int ways_code, int granularity, int target0, int target1,
                                              int target2, int target3);
    logic [31:0] value;
    value = 32'(enable);
    value[2:1] = 2'(ways_code);
    value[6:4] = 3'(granularity);
    value[9:8] = 2'(target0);
    value[11:10] = 2'(target1);
    value[13:12] = 2'(target2);
    value[15:14] = 2'(target3);
    return value;
  endfunction

  // Header fields
  function automatic logic [79:0] make_header(logic [3:0] opcode, logic [2:0] snoop, logic [1:0] meta_field,
                                              logic [1:0] meta_value, logic [15:0] tag, logic [51:0] address,
                                              logic poison, logic [3:0] ldid, logic [1:0] traffic_class);
    logic [79:0] header;
    header = '0;
    header[3:0] = opcode;
    header[6:4] = snoop;
    header[8:7] = meta_field;
    header[10:9] = meta_value;
    header[26:11] = tag;
    header[72:27] = address[51:6];
    header[73] = poison;
    header[77:74] = ldid;
    header[79:78] = traffic_class;
    return header;
  endfunction

  function automatic logic [51:0] header_address(logic [79:0] header);
    return {header[72:27], 6'b0};
  endfunction

  function automatic logic [79:0] replace_address(logic [79:0] header, logic [51:0] address);
    logic [79:0] result;
    result = header;
    result[72:27] = address[51:6];
    return result;
  endfunction

  function automatic logic [31:0] merge_bytes(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] result;
    result = old_value;
    for (int b = 0; b < 4; b++) begin
      if (strobe[b]) begin
        result[8*b+:8] = data[8*b+:8];
      end
    end
    return result;
  endfunction

  // One message as the host sent it and as a port must emit it
  class m2s_message;
    int message_class;
    logic [79:0] header_in;
    logic [79:0] header_out;
    logic [51:0] host_address;
    int port;
    bit dropped;
    bit credit_owed;
    bit ambiguous;
    int alt_port;
    logic [79:0] alt_header_out;
    longint send_order;
    logic [127:0] data[4];
    int data_sent;
    int data_received;
    longint sample_edge;
    longint data_done_edge;
    longint data_ready_edge;
    longint receive_edge;
    longint dequeue_edge;
  endclass

  // Registers and decode as software and traffic see them
  class m2s_model;
    logic [23:0] shadow_base[WINDOWS];
    logic [23:0] shadow_size[WINDOWS];
    logic [23:0] shadow_dev_base[WINDOWS];
    logic [23:0] active_base[WINDOWS];
    logic [23:0] active_size[WINDOWS];
    logic [23:0] active_dev_base[WINDOWS];
    logic [31:0] active_ctrl[WINDOWS];
    bit enable;
    bit link_mode;
    bit flit_mode[PORTS];
    logic [5:0] req_limit[PORTS];
    logic [5:0] rwd_limit[PORTS];
    int req_outstanding[PORTS];
    int rwd_outstanding[PORTS];
    int drop_count;
    logic [51:0] drop_address;
    int drop_class;
    int format_errors;

    function new();
      reset();
    endfunction

    function void copy_from(m2s_model other);
      for (int n = 0; n < WINDOWS; n++) begin
        shadow_base[n] = other.shadow_base[n];
        shadow_size[n] = other.shadow_size[n];
        shadow_dev_base[n] = other.shadow_dev_base[n];
        active_base[n] = other.active_base[n];
        active_size[n] = other.active_size[n];
        active_dev_base[n] = other.active_dev_base[n];
        active_ctrl[n] = other.active_ctrl[n];
      end
      enable = other.enable;
    endfunction

    function void reset();
      for (int n = 0; n < WINDOWS; n++) begin
        shadow_base[n] = '0;
        shadow_size[n] = '0;
        shadow_dev_base[n] = '0;
        active_base[n] = '0;
        active_size[n] = '0;
        active_dev_base[n] = '0;
        active_ctrl[n] = '0;
      end
      for (int k = 0; k < PORTS; k++) begin
        flit_mode[k] = 0;
        req_limit[k] = '0;
        rwd_limit[k] = '0;
        req_outstanding[k] = 0;
        rwd_outstanding[k] = 0;
      end
      enable = 0;
      link_mode = 0;
      drop_count = 0;
      drop_address = '0;
      drop_class = 0;
      format_errors = 0;
    endfunction

    function bit window_hits(int n, logic [51:0] address);
      logic [31:0] ctrl;
      logic [24:0] upper;
      logic [24:0] low;
      logic [24:0] high;
      ctrl = active_ctrl[n];
      if (!ctrl[0] || ctrl[2:1] == 2'd3 || ctrl[6:4] == 3'd7) begin
        return 0;
      end
      upper = {1'b0, address[51:28]};
      low = {1'b0, active_base[n]};
      high = {1'b0, active_base[n]} + {1'b0, active_size[n]};
      return upper >= low && upper < high;
    endfunction

    // Port and device address of a host address, port -1 when no window hits
    function void decode(logic [51:0] address, output int port, output logic [51:0] device_address);
      port = -1;
      device_address = '0;
      for (int n = 0; n < WINDOWS; n++) begin
        if (window_hits(n, address)) begin
          logic [31:0] ctrl;
          int ways_bits;
          int low_bits;
          int select;
          logic [51:0] offset;
          logic [51:0] squeezed;
          ctrl = active_ctrl[n];
          ways_bits = int'(ctrl[2:1]);
          low_bits = 8 + int'(ctrl[6:4]);
          offset = address - {active_base[n], 28'b0};
          select = int'((offset >> low_bits) & ((52'd1 << ways_bits) - 52'd1));
          port = int'(ctrl[8 + 2 * select +: 2]);
          squeezed = ((offset >> (low_bits + ways_bits)) << low_bits) | (offset & ((52'd1 << low_bits) - 52'd1));
          device_address = squeezed + {active_dev_base[n], 28'b0};
          return;
        end
      end
    endfunction

    function bit is_register(logic [11:0] address);
      if (address[1:0] != 2'b00) begin
        return 0;
      end
      if (address == ADDR_ID || address == ADDR_CTRL || address == ADDR_LINK_MODE) begin
        return 1;
      end
      if (address >= ADDR_DROP_COUNT && address <= ADDR_FORMAT_ERRORS) begin
        return 1;
      end
      if (address >= ADDR_WINDOW && address < ADDR_WINDOW + 12'h080) begin
        return 1;
      end
      if (address >= ADDR_EGRESS && address < ADDR_EGRESS + 12'h080) begin
        return address[4:0] <= 5'h10;
      end
      return 0;
    endfunction

    function void write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, output logic [1:0] response);
      int n;
      int k;
      logic [31:0] value;
      if (!is_register(address)) begin
        response = RESP_DECERR;
        return;
      end
      response = RESP_OKAY;
      if (address == ADDR_CTRL) begin
        value = merge_bytes(32'(enable), data, strobe);
        if (strobe[0] && data[0]) begin
          enable = 1;
        end
      end else if (address == ADDR_LINK_MODE) begin
        if (!enable) begin
          value = merge_bytes(32'(link_mode), data, strobe);
          link_mode = value[0];
        end
      end else if (address >= ADDR_WINDOW && address < ADDR_WINDOW + 12'h080) begin
        n = int'(address[6:4]);
        case (address[3:2])
          2'd0: begin
            value = merge_bytes({8'b0, shadow_base[n]}, data, strobe);
            shadow_base[n] = value[23:0];
          end
          2'd1: begin
            value = merge_bytes({8'b0, shadow_size[n]}, data, strobe);
            shadow_size[n] = value[23:0];
          end
          2'd2: begin
            value = merge_bytes({8'b0, shadow_dev_base[n]}, data, strobe);
            shadow_dev_base[n] = value[23:0];
          end
          default: begin
            value = merge_bytes(active_ctrl[n], data, strobe);
            active_ctrl[n] = value & WINDOW_CTRL_MASK;
            active_base[n] = shadow_base[n];
            active_size[n] = shadow_size[n];
            active_dev_base[n] = shadow_dev_base[n];
          end
        endcase
      end else if (address >= ADDR_EGRESS) begin
        k = int'(address[6:5]);
        case (address[4:2])
          3'd0: begin
            if (!enable) begin
              value = merge_bytes(32'(flit_mode[k]), data, strobe);
              flit_mode[k] = value[0];
            end
          end
          3'd1: begin
            value = merge_bytes({26'b0, req_limit[k]}, data, strobe);
            req_limit[k] = value[5:0];
          end
          3'd2: begin
            value = merge_bytes({26'b0, rwd_limit[k]}, data, strobe);
            rwd_limit[k] = value[5:0];
          end
          default: begin
          end
        endcase
      end
    endfunction

    function void read(logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
      int n;
      int k;
      data = '0;
      if (!is_register(address)) begin
        response = RESP_DECERR;
        return;
      end
      response = RESP_OKAY;
      if (address == ADDR_ID) begin
        data = ID_VALUE;
      end else if (address == ADDR_CTRL) begin
        data = 32'(enable);
      end else if (address == ADDR_LINK_MODE) begin
        data = 32'(link_mode);
      end else if (address == ADDR_DROP_COUNT) begin
        data = 32'(drop_count > 16'hFFFF ? 16'hFFFF : drop_count);
      end else if (address == ADDR_DROP_ADDR_LO) begin
        data = drop_address[37:6];
      end else if (address == ADDR_DROP_ADDR_HI) begin
        data = {15'b0, 1'(drop_class), 2'b0, drop_address[51:38]};
      end else if (address == ADDR_FORMAT_ERRORS) begin
        data = 32'(format_errors > 16'hFFFF ? 16'hFFFF : format_errors);
      end else if (address >= ADDR_WINDOW && address < ADDR_WINDOW + 12'h080) begin
        n = int'(address[6:4]);
        case (address[3:2])
          2'd0: data = {8'b0, shadow_base[n]};
          2'd1: data = {8'b0, shadow_size[n]};
          2'd2: data = {8'b0, shadow_dev_base[n]};
          default: data = active_ctrl[n];
        endcase
      end else begin
        k = int'(address[6:5]);
        case (address[4:2])
          3'd0: data = 32'(flit_mode[k]);
          3'd1: data = {26'b0, req_limit[k]};
          3'd2: data = {26'b0, rwd_limit[k]};
          3'd3: data = 32'(req_outstanding[k]);
          default: data = 32'(rwd_outstanding[k]);
        endcase
      end
    endfunction

    function void record_drop(m2s_message message);
      drop_count++;
      drop_address = message.host_address;
      drop_class = message.message_class;
    endfunction
  endclass

endpackage
