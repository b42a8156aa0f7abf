# rx_data one bit narrow, tx_ready left out, STEP_SIZE reset and FRAMING_ERRORS access wrong
s/^``rx_data``      in         32 /``rx_data``      in         31 /
/^``tx_ready``     in /d
s/^\(0x2      ``STEP_SIZE``  .*read\/write    \)0x1000/\10x0100/
s/^\(0xD      ``FRAMING_ERRORS``      \[15:0\]  \)write clears/\1read only   /
