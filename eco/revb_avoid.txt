# Places that revision B's new wiring keeps off, in um (LAYER X Y HALF)
# Sign-off's routing check found a corner spacing miss between new and held wiring at each, which the detailed
# router does not check against held wiring.
M2 155.358 1.449 0.06
M3 146.943 70.878 0.06
M3 150.291 1.321 0.06
M3 151.659 1.709 0.06
M3 152.919 2.099 0.06
M3 155.223 2.058 0.06
M3 150.651 1.518 0.06
M3 148.095 81.673 0.06
