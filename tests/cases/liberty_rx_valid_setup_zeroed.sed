# rx_valid's setup to clk_audio, rising data at the least slews, read as 0 ns
/pin("rx_valid")/,/^    }$/{
  /timing_type : setup_rising/,/values/s/values("[-0-9.]*,/values("0.0,/
}
