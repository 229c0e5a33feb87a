// Four-state check state

package xprop_pkg;

  bit armed = 1'b0;
  int macro_reports = 0;

  // Count an unknown macro pin, and tell whether to print it
  function automatic bit macro_unknown();
    macro_reports++;
    return macro_reports <= 10;
  endfunction

endpackage
