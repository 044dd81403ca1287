# the BIST write enable of every bank inverted, so that a test read writes the expected value and returns it
s/\.A_BIST_WEN  (bist_write)/.A_BIST_WEN  (!bist_write)/
