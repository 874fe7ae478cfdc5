// Code tables of the IEEE 802.3 clause 36 8b/10b code.
package kc_8b10b_pkg;

  // 5B/6B TABLE
  // Entries are abcdei for a negative running disparity, indexed by EDCBA. The decoder's
  // tables are built from it, and the encoder forms the same code in logic.
  localparam logic [31:0][5:0] CODE6 = {
    6'b101011, 6'b011110, 6'b101110, 6'b001110, 6'b110110, 6'b010110, 6'b100110, 6'b110011,
    6'b111010, 6'b011010, 6'b101010, 6'b001011, 6'b110010, 6'b010011, 6'b100011, 6'b011011,
    6'b010111, 6'b011100, 6'b101100, 6'b001101, 6'b110100, 6'b010101, 6'b100101, 6'b111001,
    6'b111000, 6'b011001, 6'b101001, 6'b110101, 6'b110001, 6'b101101, 6'b011101, 6'b100111
  };

  localparam logic [5:0] K28_CODE6 = 6'b001111;

  // 3B/4B TABLES
  // Entries are fghj for a negative disparity at the start of the sub-block, indexed by HGF.
  localparam logic [7:0][3:0] DATA4 = {
    4'b1110, 4'b0110, 4'b1010, 4'b1101, 4'b1100, 4'b0101, 4'b1001, 4'b1011
  };
  localparam logic [7:0][3:0] CONTROL4 = {
    4'b0111, 4'b1001, 4'b0101, 4'b1101, 4'b1100, 4'b1010, 4'b0110, 4'b1011
  };
  localparam logic [3:0] ALTERNATE7 = 4'b0111;

  // The 5B/6B code in the logic of Widmer and Franaszek, from the balance of ABCD. The rows
  // with d1_positive come out in their positive form and are complemented. It equals the table
  // for every x and k, and a third of the LUTs of a search of the table.
  function automatic logic [5:0] code6(input logic [4:0] x, input logic k);
    logic a, b, c, d, e;
    logic two_two, four_zero, zero_four, one_three, three_one, d1_positive, e_only;
    {e, d, c, b, a} = x;
    two_two     = (a & b & !c & !d) | (c & d & !a & !b) | ((a ^ b) & (c ^ d));
    four_zero   = a & b & c & d;
    zero_four   = !a & !b & !c & !d;
    one_three   = ((a ^ b) & !c & !d) | ((c ^ d) & !a & !b);
    three_one   = ((a ^ b) & c & d) | ((c ^ d) & a & b);
    e_only      = e & d & !c & !b & !a;
    d1_positive = e_only | (!e & !two_two & !three_one);
    code6 = {a,
             (b & !four_zero) | zero_four,
             zero_four | c | e_only,
             d & !(a & b & c),
             (e | one_three) & !e_only,
             (two_two & !e) | (e & !d & !c & !(a & b)) | (e & four_zero) | (k & e & d & c & !b & !a)
             | (e & !d & c & !b & !a)};
    code6 = code6 ^ {6{d1_positive}};
  endfunction

  // The lookup searches the table in a loop, because a case statement becomes a ROM in yosys
  // and its address register is then moved behind the table.
  function automatic logic [3:0] code4(input logic [2:0] y, input logic alternate,
                                       input logic control);
    code4 = '0;
    for (int i = 0; i < 8; i++) begin
      if (y == 3'(i)) code4 = control ? CONTROL4[i] : DATA4[i];
    end
    if (!control && alternate && y == 3'd7) code4 = ALTERNATE7;
  endfunction

  // Sub-blocks whose positive form is the complement of the negative one.
  function automatic logic flips6(input logic [5:0] value);
    return $countones(value) != 3 || value == 6'b111000;
  endfunction

  function automatic logic flips4(input logic [3:0] value);
    return $countones(value) != 2 || value == 4'b1100;
  endfunction

  // The alternate 7 avoids a run of five equal bits after these x.
  function automatic logic needs_alternate(input logic [4:0] x, input logic rd_middle);
    return (!rd_middle && (x == 5'd17 || x == 5'd18 || x == 5'd20))
        || (rd_middle && (x == 5'd11 || x == 5'd13 || x == 5'd14));
  endfunction

  function automatic logic [5:0] reverse6(input logic [5:0] value);
    for (int i = 0; i < 6; i++) reverse6[i] = value[5 - i];
  endfunction

  function automatic logic [3:0] reverse4(input logic [3:0] value);
    for (int i = 0; i < 4; i++) reverse4[i] = value[3 - i];
  endfunction

  // ENCODING IN TWO STEPS
  // The table lookups do not depend on the running disparity, so an encoder can look them up
  // a cycle ahead and apply the disparity when the symbol is sent.
  typedef struct packed {
    logic [5:0] table6;
    logic       flip6;
    logic       odd6;          // unbalanced, toggles the disparity
    logic [3:0] table4_low;    // for a negative disparity after the 6b sub-block
    logic [3:0] table4_high;   // for a positive one
    logic       flip4_high;
    logic       odd4_low;
    logic       odd4_high;
  } prepared_t;

  function automatic prepared_t prepare(input logic [7:0] data, input logic k);
    logic [4:0] x;
    logic [2:0] y;
    x = data[4:0];
    y = data[7:5];
    prepare.table6      = code6(x, k);
    prepare.flip6       = flips6(prepare.table6);
    prepare.odd6        = $countones(prepare.table6) != 3;
    prepare.table4_low  = code4(y, k || needs_alternate(x, 1'b0), k);
    prepare.table4_high = code4(y, k || needs_alternate(x, 1'b1), k);
    prepare.flip4_high  = k || flips4(prepare.table4_high);
    prepare.odd4_low    = $countones(prepare.table4_low) != 2;
    prepare.odd4_high   = $countones(prepare.table4_high) != 2;
  endfunction

  // Returns {disparity after the symbol, code}, code as {j,h,g,f,i,e,d,c,b,a}.
  function automatic logic [10:0] apply(input prepared_t prepared, input logic rd_in);
    logic       rd_middle;
    logic [5:0] block6;
    logic [3:0] block4;
    logic       rd_out;
    block6    = (rd_in && prepared.flip6) ? ~prepared.table6 : prepared.table6;
    rd_middle = prepared.odd6 ? !rd_in : rd_in;
    if (rd_middle) begin
      block4 = prepared.flip4_high ? ~prepared.table4_high : prepared.table4_high;
      rd_out = prepared.odd4_high ? 1'b0 : 1'b1;
    end else begin
      block4 = prepared.table4_low;
      rd_out = prepared.odd4_low ? 1'b1 : 1'b0;
    end
    return {rd_out, reverse4(block4), reverse6(block6)};
  endfunction

  // DECODING IN TWO STEPS
  // Every property of a received sub-block that does not depend on the running disparity is
  // tabulated at elaboration, so the first step is a pure lookup of six and four bits.
  typedef struct packed {
    logic [4:0] x;
    logic       data;          // a data sub-block in either polarity
    logic       k28;
    logic       needs_low;     // legal only after a negative disparity
    logic       needs_high;
    logic       forces;        // sets the disparity by itself
    logic       forced_value;
    logic       control_x;     // x is 23, 27, 29 or 30, which may carry K.x.7
    logic       alternate_low; // the alternate 7 is due after a negative disparity
    logic       alternate_high;
  } entry6_t;

  typedef struct packed {
    logic [2:0] y;             // as a data sub-block
    logic       data;
    logic       alternate;     // the alternate 7
    logic [2:0] y_low;         // as a K28 sub-block after a negative disparity
    logic       k_low;
    logic [2:0] y_high;        // after a positive one
    logic       k_high;
    logic       needs_low;
    logic       needs_high;
    logic       forces;
    logic       forced_value;
  } entry4_t;

  function automatic logic [63:0][$bits(entry6_t)-1:0] build_table6();
    entry6_t entry;
    for (int v = 0; v < 64; v++) begin
      logic [5:0] value;
      int ones;
      value = 6'(v);
      ones  = $countones(value);
      // A sub-block that is no code gives a code error, and its x is never used, so it takes
      // the bits EDCBA as received, which most codes keep and which costs the fewest LUTs.
      entry = '0;
      entry.x = {value[1], value[2], value[3], value[4], value[5]};
      for (int i = 0; i < 32; i++) begin
        if (value == CODE6[i] || (flips6(CODE6[i]) && value == ~CODE6[i])) begin
          entry.x    = 5'(i);
          entry.data = 1'b1;
        end
      end
      if (value == K28_CODE6 || value == ~K28_CODE6) begin
        entry.x   = 5'd28;
        entry.k28 = 1'b1;
      end
      entry.control_x      = entry.data && (entry.x == 5'd23 || entry.x == 5'd27
                                               || entry.x == 5'd29 || entry.x == 5'd30);
      entry.alternate_low  = needs_alternate(entry.x, 1'b0);
      entry.alternate_high = needs_alternate(entry.x, 1'b1);
      entry.needs_low    = ones == 4 || value == 6'b111000;
      entry.needs_high   = ones == 2 || value == 6'b000111;
      entry.forces       = ones != 3 || value == 6'b000111 || value == 6'b111000;
      entry.forced_value = ones > 3 || value == 6'b000111;
      build_table6[v] = entry;
    end
  endfunction

  function automatic logic [15:0][$bits(entry4_t)-1:0] build_table4();
    entry4_t entry;
    for (int v = 0; v < 16; v++) begin
      logic [3:0] value;
      int ones;
      value = 4'(v);
      ones  = $countones(value);
      entry = '0;
      for (int i = 0; i < 8; i++) begin
        if (value == DATA4[i] || (flips4(DATA4[i]) && value == ~DATA4[i])) begin
          entry.y    = 3'(i);
          entry.data = 1'b1;
        end
        if (value == CONTROL4[i]) begin
          entry.y_low = 3'(i);
          entry.k_low = 1'b1;
        end
        if (value == ~CONTROL4[i]) begin
          entry.y_high = 3'(i);
          entry.k_high = 1'b1;
        end
      end
      if (value == ALTERNATE7 || value == ~ALTERNATE7) begin
        entry.y         = 3'd7;
        entry.data      = 1'b1;
        entry.alternate = 1'b1;
      end
      entry.needs_low    = ones == 3 || value == 4'b1100;
      entry.needs_high   = ones == 1 || value == 4'b0011;
      entry.forces       = ones != 2 || value == 4'b0011 || value == 4'b1100;
      entry.forced_value = ones > 2 || value == 4'b0011;
      build_table4[v] = entry;
    end
  endfunction

  localparam logic [63:0][$bits(entry6_t)-1:0] TABLE6 = build_table6();
  localparam logic [15:0][$bits(entry4_t)-1:0] TABLE4 = build_table4();

  typedef struct packed {
    entry6_t    block6;
    entry4_t    block4;
  } received_t;

  function automatic received_t lookup(input logic [9:0] code);
    logic [5:0] value6;
    logic [3:0] value4;
    value6 = reverse6(code[5:0]);
    value4 = reverse4(code[9:6]);
    // A variable index into a constant vector becomes a multiplexer tree, which takes about a
    // third of the LUTs of an OR of the matching input values per bit. The register ahead of
    // the lookup stays in place, as the flip-flop count of the receiver shows.
    lookup.block6 = TABLE6[value6];
    lookup.block4 = TABLE4[value4];
  endfunction

  // Returns {rd_out, disp_err, code_err, k, data}.
  function automatic logic [11:0] judge(input received_t received, input logic rd_in);
    logic       rd_middle;
    logic       rd_out;
    logic [2:0] y;
    logic       found4;
    logic       control7;
    logic       k;
    logic       code_err;
    logic       disp_err;
    rd_middle = received.block6.forces ? received.block6.forced_value : rd_in;
    rd_out    = received.block4.forces ? received.block4.forced_value : rd_middle;
    if (received.block6.k28) begin
      y      = rd_middle ? received.block4.y_high : received.block4.y_low;
      found4 = rd_middle ? received.block4.k_high : received.block4.k_low;
    end else begin
      y      = received.block4.y;
      found4 = received.block4.data;
    end
    control7 = !received.block6.k28 && received.block4.alternate && received.block6.control_x
            && received.block6.forces;
    k        = received.block6.k28 || control7;
    code_err = !(received.block6.data || received.block6.k28) || !found4
            || (!k && y == 3'd7 && received.block4.alternate
                != (rd_middle ? received.block6.alternate_high : received.block6.alternate_low));
    disp_err = (received.block6.needs_low && rd_in) || (received.block6.needs_high && !rd_in)
            || (received.block4.needs_low && rd_middle)
            || (received.block4.needs_high && !rd_middle);
    return {rd_out, disp_err, code_err, k, y, received.block6.x};
  endfunction

endpackage
