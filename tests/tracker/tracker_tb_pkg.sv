package tracker_tb_pkg;

  // chunk contents are a function of position, so every parity is known
  function automatic logic [255:0] chunk_data(input int row, input int col, input int beat);
    logic [31:0]  state;
    logic [255:0] data;
    state = 32'(row * 73856093) ^ 32'(col * 19349663) ^ 32'(beat * 83492791) ^ 32'h5bd1e995;
    for (int word = 0; word < 8; word++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      data[word*32 +: 32] = state;
    end
    return data;
  endfunction

  function automatic logic [255:0] row_parity(input int row, input int beat);
    logic [255:0] data;
    data = '0;
    for (int col = 0; col < 32; col++) begin
      data = data ^ chunk_data(row, col, beat);
    end
    return data;
  endfunction

  function automatic logic [255:0] col_parity(input int col, input int beat);
    logic [255:0] data;
    data = '0;
    for (int row = 0; row < 64; row++) begin
      data = data ^ chunk_data(row, col, beat);
    end
    return data;
  endfunction

endpackage
