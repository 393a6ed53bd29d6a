# layout of the 100 MHz grade: the blocks hsr_part_100mhz and hsr_top_100mhz
