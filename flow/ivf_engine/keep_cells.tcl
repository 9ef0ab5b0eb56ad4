# The constraints hold the test modes by case analysis on these buffers and
# define lite_clk on the divider's buffer, so buffer removal must leave them.
foreach name {u_tap/u_test_mode_buf u_tap/u_bist_mode_buf u_csr/u_div/u_clkbuf} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "keep_cells: $name is missing"
  }
  $inst setDoNotTouch 1
}
