# Supply bumps of the top
#
# Written by scripts/bumps.tcl (make bumps) from the layout's M9 straps:
# a 5 x 8 array at a 50 um pitch centred on the die, VDD and VSS
# alternating, each a 16 um pad fed at the straps of its rail beneath it.

[power.sources]
VDD = [
    ["M9", 12.160, 13.670],
    ["M9", 12.160, 19.670],
    ["M9", 12.160, 25.670],
    ["M9", 6.160, 13.670],
    ["M9", 6.160, 19.670],
    ["M9", 6.160, 25.670],
    ["M9", 114.160, 13.670],
    ["M9", 114.160, 19.670],
    ["M9", 114.160, 25.670],
    ["M9", 108.160, 13.670],
    ["M9", 108.160, 19.670],
    ["M9", 108.160, 25.670],
    ["M9", 102.160, 13.670],
    ["M9", 102.160, 19.670],
    ["M9", 102.160, 25.670],
    ["M9", 210.160, 13.670],
    ["M9", 210.160, 19.670],
    ["M9", 210.160, 25.670],
    ["M9", 204.160, 13.670],
    ["M9", 204.160, 19.670],
    ["M9", 204.160, 25.670],
    ["M9", 66.160, 63.670],
    ["M9", 66.160, 69.670],
    ["M9", 66.160, 75.670],
    ["M9", 60.160, 63.670],
    ["M9", 60.160, 69.670],
    ["M9", 60.160, 75.670],
    ["M9", 54.160, 63.670],
    ["M9", 54.160, 69.670],
    ["M9", 54.160, 75.670],
    ["M9", 162.160, 63.670],
    ["M9", 162.160, 69.670],
    ["M9", 162.160, 75.670],
    ["M9", 156.160, 63.670],
    ["M9", 156.160, 69.670],
    ["M9", 156.160, 75.670],
    ["M9", 12.160, 113.670],
    ["M9", 12.160, 119.670],
    ["M9", 12.160, 125.670],
    ["M9", 6.160, 113.670],
    ["M9", 6.160, 119.670],
    ["M9", 6.160, 125.670],
    ["M9", 114.160, 113.670],
    ["M9", 114.160, 119.670],
    ["M9", 114.160, 125.670],
    ["M9", 108.160, 113.670],
    ["M9", 108.160, 119.670],
    ["M9", 108.160, 125.670],
    ["M9", 102.160, 113.670],
    ["M9", 102.160, 119.670],
    ["M9", 102.160, 125.670],
    ["M9", 210.160, 113.670],
    ["M9", 210.160, 119.670],
    ["M9", 210.160, 125.670],
    ["M9", 204.160, 113.670],
    ["M9", 204.160, 119.670],
    ["M9", 204.160, 125.670],
    ["M9", 66.160, 163.670],
    ["M9", 66.160, 169.670],
    ["M9", 66.160, 175.670],
    ["M9", 60.160, 163.670],
    ["M9", 60.160, 169.670],
    ["M9", 60.160, 175.670],
    ["M9", 54.160, 163.670],
    ["M9", 54.160, 169.670],
    ["M9", 54.160, 175.670],
    ["M9", 162.160, 163.670],
    ["M9", 162.160, 169.670],
    ["M9", 162.160, 175.670],
    ["M9", 156.160, 163.670],
    ["M9", 156.160, 169.670],
    ["M9", 156.160, 175.670],
    ["M9", 12.160, 213.670],
    ["M9", 12.160, 219.670],
    ["M9", 12.160, 225.670],
    ["M9", 6.160, 213.670],
    ["M9", 6.160, 219.670],
    ["M9", 6.160, 225.670],
    ["M9", 114.160, 213.670],
    ["M9", 114.160, 219.670],
    ["M9", 114.160, 225.670],
    ["M9", 108.160, 213.670],
    ["M9", 108.160, 219.670],
    ["M9", 108.160, 225.670],
    ["M9", 102.160, 213.670],
    ["M9", 102.160, 219.670],
    ["M9", 102.160, 225.670],
    ["M9", 210.160, 213.670],
    ["M9", 210.160, 219.670],
    ["M9", 210.160, 225.670],
    ["M9", 204.160, 213.670],
    ["M9", 204.160, 219.670],
    ["M9", 204.160, 225.670],
    ["M9", 66.160, 263.670],
    ["M9", 66.160, 269.670],
    ["M9", 66.160, 275.670],
    ["M9", 60.160, 263.670],
    ["M9", 60.160, 269.670],
    ["M9", 60.160, 275.670],
    ["M9", 54.160, 263.670],
    ["M9", 54.160, 269.670],
    ["M9", 54.160, 275.670],
    ["M9", 162.160, 263.670],
    ["M9", 162.160, 269.670],
    ["M9", 162.160, 275.670],
    ["M9", 156.160, 263.670],
    ["M9", 156.160, 269.670],
    ["M9", 156.160, 275.670],
    ["M9", 12.160, 313.670],
    ["M9", 12.160, 319.670],
    ["M9", 12.160, 325.670],
    ["M9", 6.160, 313.670],
    ["M9", 6.160, 319.670],
    ["M9", 6.160, 325.670],
    ["M9", 114.160, 313.670],
    ["M9", 114.160, 319.670],
    ["M9", 114.160, 325.670],
    ["M9", 108.160, 313.670],
    ["M9", 108.160, 319.670],
    ["M9", 108.160, 325.670],
    ["M9", 102.160, 313.670],
    ["M9", 102.160, 319.670],
    ["M9", 102.160, 325.670],
    ["M9", 210.160, 313.670],
    ["M9", 210.160, 319.670],
    ["M9", 210.160, 325.670],
    ["M9", 204.160, 313.670],
    ["M9", 204.160, 319.670],
    ["M9", 204.160, 325.670],
    ["M9", 66.160, 363.670],
    ["M9", 66.160, 369.670],
    ["M9", 66.160, 375.670],
    ["M9", 60.160, 363.670],
    ["M9", 60.160, 369.670],
    ["M9", 60.160, 375.670],
    ["M9", 54.160, 363.670],
    ["M9", 54.160, 369.670],
    ["M9", 54.160, 375.670],
    ["M9", 162.160, 363.670],
    ["M9", 162.160, 369.670],
    ["M9", 162.160, 375.670],
    ["M9", 156.160, 363.670],
    ["M9", 156.160, 369.670],
    ["M9", 156.160, 375.670],
]
VSS = [
    ["M9", 63.160, 13.670],
    ["M9", 63.160, 19.670],
    ["M9", 63.160, 25.670],
    ["M9", 57.160, 13.670],
    ["M9", 57.160, 19.670],
    ["M9", 57.160, 25.670],
    ["M9", 51.160, 13.670],
    ["M9", 51.160, 19.670],
    ["M9", 51.160, 25.670],
    ["M9", 165.160, 13.670],
    ["M9", 165.160, 19.670],
    ["M9", 165.160, 25.670],
    ["M9", 159.160, 13.670],
    ["M9", 159.160, 19.670],
    ["M9", 159.160, 25.670],
    ["M9", 153.160, 13.670],
    ["M9", 153.160, 19.670],
    ["M9", 153.160, 25.670],
    ["M9", 15.160, 63.670],
    ["M9", 15.160, 69.670],
    ["M9", 15.160, 75.670],
    ["M9", 9.160, 63.670],
    ["M9", 9.160, 69.670],
    ["M9", 9.160, 75.670],
    ["M9", 3.160, 63.670],
    ["M9", 3.160, 69.670],
    ["M9", 3.160, 75.670],
    ["M9", 111.160, 63.670],
    ["M9", 111.160, 69.670],
    ["M9", 111.160, 75.670],
    ["M9", 105.160, 63.670],
    ["M9", 105.160, 69.670],
    ["M9", 105.160, 75.670],
    ["M9", 213.160, 63.670],
    ["M9", 213.160, 69.670],
    ["M9", 213.160, 75.670],
    ["M9", 207.160, 63.670],
    ["M9", 207.160, 69.670],
    ["M9", 207.160, 75.670],
    ["M9", 201.160, 63.670],
    ["M9", 201.160, 69.670],
    ["M9", 201.160, 75.670],
    ["M9", 63.160, 113.670],
    ["M9", 63.160, 119.670],
    ["M9", 63.160, 125.670],
    ["M9", 57.160, 113.670],
    ["M9", 57.160, 119.670],
    ["M9", 57.160, 125.670],
    ["M9", 51.160, 113.670],
    ["M9", 51.160, 119.670],
    ["M9", 51.160, 125.670],
    ["M9", 165.160, 113.670],
    ["M9", 165.160, 119.670],
    ["M9", 165.160, 125.670],
    ["M9", 159.160, 113.670],
    ["M9", 159.160, 119.670],
    ["M9", 159.160, 125.670],
    ["M9", 153.160, 113.670],
    ["M9", 153.160, 119.670],
    ["M9", 153.160, 125.670],
    ["M9", 15.160, 163.670],
    ["M9", 15.160, 169.670],
    ["M9", 15.160, 175.670],
    ["M9", 9.160, 163.670],
    ["M9", 9.160, 169.670],
    ["M9", 9.160, 175.670],
    ["M9", 3.160, 163.670],
    ["M9", 3.160, 169.670],
    ["M9", 3.160, 175.670],
    ["M9", 111.160, 163.670],
    ["M9", 111.160, 169.670],
    ["M9", 111.160, 175.670],
    ["M9", 105.160, 163.670],
    ["M9", 105.160, 169.670],
    ["M9", 105.160, 175.670],
    ["M9", 213.160, 163.670],
    ["M9", 213.160, 169.670],
    ["M9", 213.160, 175.670],
    ["M9", 207.160, 163.670],
    ["M9", 207.160, 169.670],
    ["M9", 207.160, 175.670],
    ["M9", 201.160, 163.670],
    ["M9", 201.160, 169.670],
    ["M9", 201.160, 175.670],
    ["M9", 63.160, 213.670],
    ["M9", 63.160, 219.670],
    ["M9", 63.160, 225.670],
    ["M9", 57.160, 213.670],
    ["M9", 57.160, 219.670],
    ["M9", 57.160, 225.670],
    ["M9", 51.160, 213.670],
    ["M9", 51.160, 219.670],
    ["M9", 51.160, 225.670],
    ["M9", 165.160, 213.670],
    ["M9", 165.160, 219.670],
    ["M9", 165.160, 225.670],
    ["M9", 159.160, 213.670],
    ["M9", 159.160, 219.670],
    ["M9", 159.160, 225.670],
    ["M9", 153.160, 213.670],
    ["M9", 153.160, 219.670],
    ["M9", 153.160, 225.670],
    ["M9", 15.160, 263.670],
    ["M9", 15.160, 269.670],
    ["M9", 15.160, 275.670],
    ["M9", 9.160, 263.670],
    ["M9", 9.160, 269.670],
    ["M9", 9.160, 275.670],
    ["M9", 3.160, 263.670],
    ["M9", 3.160, 269.670],
    ["M9", 3.160, 275.670],
    ["M9", 111.160, 263.670],
    ["M9", 111.160, 269.670],
    ["M9", 111.160, 275.670],
    ["M9", 105.160, 263.670],
    ["M9", 105.160, 269.670],
    ["M9", 105.160, 275.670],
    ["M9", 213.160, 263.670],
    ["M9", 213.160, 269.670],
    ["M9", 213.160, 275.670],
    ["M9", 207.160, 263.670],
    ["M9", 207.160, 269.670],
    ["M9", 207.160, 275.670],
    ["M9", 201.160, 263.670],
    ["M9", 201.160, 269.670],
    ["M9", 201.160, 275.670],
    ["M9", 63.160, 313.670],
    ["M9", 63.160, 319.670],
    ["M9", 63.160, 325.670],
    ["M9", 57.160, 313.670],
    ["M9", 57.160, 319.670],
    ["M9", 57.160, 325.670],
    ["M9", 51.160, 313.670],
    ["M9", 51.160, 319.670],
    ["M9", 51.160, 325.670],
    ["M9", 165.160, 313.670],
    ["M9", 165.160, 319.670],
    ["M9", 165.160, 325.670],
    ["M9", 159.160, 313.670],
    ["M9", 159.160, 319.670],
    ["M9", 159.160, 325.670],
    ["M9", 153.160, 313.670],
    ["M9", 153.160, 319.670],
    ["M9", 153.160, 325.670],
    ["M9", 15.160, 363.670],
    ["M9", 15.160, 369.670],
    ["M9", 15.160, 375.670],
    ["M9", 9.160, 363.670],
    ["M9", 9.160, 369.670],
    ["M9", 9.160, 375.670],
    ["M9", 3.160, 363.670],
    ["M9", 3.160, 369.670],
    ["M9", 3.160, 375.670],
    ["M9", 111.160, 363.670],
    ["M9", 111.160, 369.670],
    ["M9", 111.160, 375.670],
    ["M9", 105.160, 363.670],
    ["M9", 105.160, 369.670],
    ["M9", 105.160, 375.670],
    ["M9", 213.160, 363.670],
    ["M9", 213.160, 369.670],
    ["M9", 213.160, 375.670],
    ["M9", 207.160, 363.670],
    ["M9", 207.160, 369.670],
    ["M9", 207.160, 375.670],
    ["M9", 201.160, 363.670],
    ["M9", 201.160, 369.670],
    ["M9", 201.160, 375.670],
]
