// Column heights and bit placement of the lanes' compression trees
package compressor_pkg;

  localparam int MAX_COLUMNS = 40;

  // Bits in each column, column 0 the least significant
  typedef logic [MAX_COLUMNS-1:0][7:0] profile_t;

  // Highest column that the given number of 3:2 levels still brings down to two
  function automatic int level_limit(input int levels);
    int limit;
    limit = 2;
    for (int level = 0; level < levels; level++) begin
      limit = limit * 3 / 2;
    end
    return limit;
  endfunction

  function automatic int column_base(input profile_t height, input int column);
    int base;
    base = 0;
    for (int index = 0; index < column; index++) begin
      base += int'(height[index]);
    end
    return base;
  endfunction

  function automatic int total_bits(input profile_t height, input int columns);
    return column_base(height, columns);
  endfunction

  function automatic int max_height(input profile_t height, input int columns);
    int highest;
    highest = 0;
    for (int column = 0; column < columns; column++) begin
      if (int'(height[column]) > highest) begin
        highest = int'(height[column]);
      end
    end
    return highest;
  endfunction

  // Half adders of one level
  // Every column takes as many full adders as it can. A column adds one half
  // adder only where the full adders alone, with the carries from below, would
  // leave it above the target of that level.
  function automatic profile_t half_adders(input profile_t height, input int columns, input int target);
    profile_t half;
    int carries;
    int full;
    int rest;
    half = '0;
    carries = 0;
    for (int column = 0; column < columns; column++) begin
      full = int'(height[column]) / 3;
      rest = int'(height[column]) - 3 * full;
      if (full + rest + carries > target && rest >= 2) begin
        half[column] = 8'd1;
      end
      carries = full + int'(half[column]);
    end
    return half;
  endfunction

  // Heights after one level, carries out of the top column dropped
  function automatic profile_t reduce_level(input profile_t height, input int columns, input int target);
    profile_t half;
    profile_t next;
    int carries;
    int full;
    half = half_adders(height, columns, target);
    next = '0;
    carries = 0;
    for (int column = 0; column < columns; column++) begin
      full = int'(height[column]) / 3;
      next[column] = 8'(int'(height[column]) - 2 * full - int'(half[column]) + carries);
      carries = full + int'(half[column]);
    end
    return next;
  endfunction

  // Heights after the first 'levels' of a tree that has 'levels_after' more
  function automatic profile_t reduce_levels(input profile_t height, input int columns, input int levels,
                                             input int levels_after);
    profile_t next;
    next = height;
    for (int level = 0; level < levels; level++) begin
      next = reduce_level(next, columns, level_limit(levels - 1 - level + levels_after));
    end
    return next;
  endfunction

endpackage
