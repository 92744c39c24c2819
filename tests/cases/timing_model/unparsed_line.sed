# Drops the semicolon and colon of the first pin's direction, a line that no
# Liberty reader accepts
0,/direction : input;/s/direction : input;/direction input/
