# TopMetal2 blocked over the whole die, bond pads included
/^    LAYER TopMetal2 ;$/{
n
s/RECT .*/RECT  0 0 1960 2720 ;/
}
