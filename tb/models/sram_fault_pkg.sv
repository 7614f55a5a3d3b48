package sram_fault_pkg;

  // the bench arms one flip; the first matching line bank write stores the word with flip_bit inverted
  bit          flip_armed;
  int unsigned flip_address;
  int unsigned flip_bit;

  // part of the instance path that must match, empty for any line bank
  string       flip_scope;

  // flips done so far
  int unsigned flip_count;

endpackage
