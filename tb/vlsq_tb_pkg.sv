// vlsq testbench definitions

package vlsq_tb_pkg;

  localparam int MAX_ELEMENTS = 128;
  localparam int BANKS = 8;
  localparam int CREDITS = 8;
  localparam int IDS = 256;

  // op descriptor fields
  function automatic logic [1:0] op_mode(input logic [63:0] op);
    return op[1:0];
  endfunction

  function automatic logic op_store(input logic [63:0] op);
    return op[2];
  endfunction

  function automatic int op_eew(input logic [63:0] op);
    return int'(op[4:3]);
  endfunction

  function automatic int op_ieew(input logic [63:0] op);
    return int'(op[6:5]);
  endfunction

  function automatic int op_vl(input logic [63:0] op);
    return int'(op[13:7]) + 1;
  endfunction

  function automatic logic [7:0] op_base_tag(input logic [63:0] op);
    return op[22:15];
  endfunction

  function automatic logic [7:0] op_stride_tag(input logic [63:0] op);
    return op[30:23];
  endfunction

  function automatic logic [63:0] make_op(input logic [1:0] mode, input logic store, input int eew, input int ieew,
                                          input int vl, input logic [31:0] pc);
    logic [63:0] op;
    op = '0;
    op[1:0] = mode;
    op[2] = store;
    op[4:3] = 2'(eew);
    op[6:5] = 2'(ieew);
    op[13:7] = 7'(vl - 1);
    op[63:32] = pc;
    return op;
  endfunction

  function automatic logic [63:0] with_tags(input logic [63:0] op, input logic [7:0] base_tag, input logic [7:0] stride_tag);
    logic [63:0] named;
    named = op;
    named[22:15] = base_tag;
    named[30:23] = stride_tag;
    return named;
  endfunction

  // protocol errors
  function automatic logic op_illegal(input logic [63:0] op);
    if (op_mode(op) == 2'd3)
      return 1'b1;
    if ((op_vl(op) << op_eew(op)) > 128)
      return 1'b1;
    if (op_mode(op) == 2'd2 && (op_vl(op) << op_ieew(op)) > 128)
      return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic op_waits_index(input logic [63:0] op);
    return op_mode(op) == 2'd2 && !op_illegal(op);
  endfunction

  function automatic int index_beats(input logic [63:0] op);
    return (op_vl(op) << op_ieew(op)) > 64 ? 2 : 1;
  endfunction

  function automatic logic [63:0] index_element(input logic [1023:0] vector, input int ieew, input int j);
    logic [63:0] value;
    value = '0;
    case (ieew)
      0: value[7:0] = vector[j * 8 +: 8];
      1: value[15:0] = vector[j * 16 +: 16];
      2: value[31:0] = vector[j * 32 +: 32];
      default: value = vector[j * 64 +: 64];
    endcase
    return value;
  endfunction

  // byte mask of one element, cut at its 8-byte chunk
  function automatic logic [7:0] element_mask(input logic [47:0] address, input int width);
    logic [7:0] mask;
    mask = '0;
    for (int b = 0; b < 8; b++)
      if (b >= int'(address[2:0]) && b < int'(address[2:0]) + width)
        mask[b] = 1'b1;
    return mask;
  endfunction

  // address of element j of a strided or indexed op
  function automatic logic [47:0] element_address(input logic [63:0] op, input logic [47:0] base,
                                                  input logic [63:0] stride, input logic [1023:0] vector,
                                                  input int j);
    if (op_mode(op) == 2'd1)
      return base + 48'(stride * 64'(j));
    return base + index_element(vector, op_ieew(op), j)[47:0];
  endfunction

  // element checks of one op: chunk address, byte mask and element index
  // A strided or indexed element that crosses an 8-byte boundary is checked as two chunks. Address generation
  // sends the second chunks of a group of eight elements after the group's first chunks, so they follow here.
  function automatic int op_elements(input logic [63:0] op, input logic [47:0] base, input logic [63:0] stride,
                                     input logic [1023:0] vector, output logic [47:0] address [MAX_ELEMENTS],
                                     output logic [7:0] mask [MAX_ELEMENTS], output int index [MAX_ELEMENTS]);
    int count;
    int width;
    logic [47:0] first;
    logic [47:0] last;
    logic [47:0] chunk;
    count = 0;
    for (int i = 0; i < MAX_ELEMENTS; i++) begin
      address[i] = '0;
      mask[i] = '0;
      index[i] = 0;
    end
    if (op_illegal(op))
      return 0;
    width = 1 << op_eew(op);
    if (op_mode(op) == 2'd0) begin
      first = base;
      last = base + 48'(op_vl(op) * width - 1);
      chunk = {base[47:3], 3'b0};
      while (count < MAX_ELEMENTS) begin
        address[count] = chunk;
        index[count] = count;
        for (int b = 0; b < 8; b++)
          mask[count][b] = (count == 0 ? b >= int'(first[2:0]) : 1'b1)
                           && (chunk[47:3] == last[47:3] ? b <= int'(last[2:0]) : 1'b1);
        count++;
        if (chunk[47:3] == last[47:3])
          break;
        chunk = chunk + 48'd8;
      end
      return count;
    end
    for (int group = 0; group < op_vl(op); group += 8) begin
      int group_end;
      group_end = group + 8 < op_vl(op) ? group + 8 : op_vl(op);
      for (int pass = 0; pass < 2; pass++)
        for (int j = group; j < group_end; j++) begin
          logic [47:0] element;
          int spill;
          element = element_address(op, base, stride, vector, j);
          spill = int'(element[2:0]) + width - 8;
          if (pass == 0) begin
            address[count] = element;
            mask[count] = element_mask(element, width);
            index[count] = j;
            count++;
          end else if (spill > 0) begin
            address[count] = {element[47:3], 3'b0} + 48'd8;
            mask[count] = 8'((1 << spill) - 1);
            index[count] = j;
            count++;
          end
        end
    end
    return count;
  endfunction

  // Byte range of an op as the squash and issue checks see it. Offsets are signed (a 64-bit index and the
  // stride's low 49 bits), the sums do not wrap, and a range that leaves 0 to 2^48 - 1 becomes the whole space.
  function automatic bit op_range(input logic [63:0] op, input logic [47:0] base, input logic [63:0] stride,
                                  input logic [1023:0] vector, output logic [47:0] low, output logic [47:0] high);
    logic signed [67:0] smallest;
    logic signed [67:0] largest;
    logic signed [67:0] offset;
    logic signed [67:0] step;
    logic signed [67:0] bottom;
    logic signed [67:0] top;
    low = '1;
    high = '0;
    if (op_illegal(op))
      return 1'b0;
    smallest = '0;
    largest = '0;
    case (op_mode(op))
      2'd0: largest = 68'((op_vl(op) - 1) << op_eew(op));
      2'd1: begin
        step = 68'(signed'(stride[48:0]));
        offset = step * 68'(op_vl(op) - 1);
        if (offset < 0)
          smallest = offset;
        else
          largest = offset;
      end
      default: begin
        for (int j = 0; j < op_vl(op); j++) begin
          logic [63:0] value;
          value = index_element(vector, op_ieew(op), j);
          if (op_ieew(op) == 3)
            offset = 68'(signed'(value));
          else
            offset = 68'(value);
          if (j == 0 || offset < smallest)
            smallest = offset;
          if (j == 0 || offset > largest)
            largest = offset;
        end
      end
    endcase
    bottom = signed'(68'(base)) + smallest;
    top = signed'(68'(base)) + largest + 68'((1 << op_eew(op)) - 1);
    if (bottom < 0 || top > 68'sh0_ffff_ffff_ffff) begin
      low = '0;
      high = '1;
    end else begin
      low = bottom[47:0];
      high = top[47:0];
    end
    return 1'b1;
  endfunction

  // a is older than b, modulo 256
  function automatic logic id_older(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] distance;
    distance = b - a;
    return distance != 8'd0 && !distance[7];
  endfunction

  function automatic logic id_at_or_older(input logic [7:0] a, input logic [7:0] b);
    return a == b || id_older(a, b);
  endfunction

  // L1 request fields
  function automatic logic req_store(input logic [56:0] data);
    return data[56];
  endfunction

  function automatic logic [41:0] req_line(input logic [56:0] data);
    return data[55:14];
  endfunction

  function automatic logic [7:0] req_mask(input logic [56:0] data);
    return data[13:6];
  endfunction

  function automatic logic [5:0] req_tag(input logic [56:0] data);
    return data[5:0];
  endfunction

  // L1 request identity: op id and element (or chunk) index
  function automatic int identity_op(input logic [14:0] identity);
    return int'(identity[14:7]);
  endfunction

  function automatic int identity_index(input logic [14:0] identity);
    return int'(identity[6:0]);
  endfunction

endpackage
