# one supply strap of the abstract moved by 1 um
0,/RECT  1965 /s/RECT  1965 /RECT  1966 /
