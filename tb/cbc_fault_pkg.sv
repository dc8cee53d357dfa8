// ============================================================================
// cbc_fault_pkg.sv    fault hooks that the bench sets in the macro models
// ============================================================================

package cbc_fault_pkg;

  // Directory corruption: each time dir_corrupt_count changes, every directory
  // model inverts bit dir_corrupt_bit of its stored row dir_corrupt_set.
  int unsigned dir_corrupt_set   = 0;
  int unsigned dir_corrupt_bit   = 0;
  int unsigned dir_corrupt_count = 0;

  // Stuck-at-one cell for MBIST: while word_stuck_enable is 1, bit
  // word_stuck_bit of row word_stuck_row of every word model reads as 1.
  bit          word_stuck_enable = 0;
  int unsigned word_stuck_row    = 0;
  int unsigned word_stuck_bit    = 0;

endpackage
