package sce_math_pkg;

  // recip[i] = floor(2^24 / (256 + i) + 1) >> 1, recip[0] = 32768
  function automatic logic [255:0][15:0] recip_table();
    logic [255:0][15:0] entries;
    for (int i = 0; i < 256; i++) begin
      entries[i] = 16'((((1 << 24) / (256 + i)) + 1) >> 1);
    end
    return entries;
  endfunction

endpackage
