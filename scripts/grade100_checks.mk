# own checks, flat timing and records of the 100 MHz grade
