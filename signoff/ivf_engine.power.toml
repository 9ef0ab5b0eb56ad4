# Written by flow/ivf_engine/bumps.tcl at the floorplan.
[power.sources]
VDD = [["M9", 44.785, 25.220], ["M9", 44.785, 31.220], ["M9", 44.785, 37.220], ["M9", 38.535, 25.220], ["M9", 38.535, 31.220], ["M9", 38.535, 37.220], ["M9", 32.285, 25.220], ["M9", 32.285, 31.220], ["M9", 32.285, 37.220], ["M9", 44.785, 125.220], ["M9", 44.785, 131.220], ["M9", 44.785, 137.220], ["M9", 38.535, 125.220], ["M9", 38.535, 131.220], ["M9", 38.535, 137.220], ["M9", 32.285, 125.220], ["M9", 32.285, 131.220], ["M9", 32.285, 137.220], ["M9", 44.785, 225.220], ["M9", 44.785, 231.220], ["M9", 44.785, 237.220], ["M9", 38.535, 225.220], ["M9", 38.535, 231.220], ["M9", 38.535, 237.220], ["M9", 32.285, 225.220], ["M9", 32.285, 231.220], ["M9", 32.285, 237.220], ["M9", 94.785, 75.220], ["M9", 94.785, 81.220], ["M9", 94.785, 87.220], ["M9", 88.535, 75.220], ["M9", 88.535, 81.220], ["M9", 88.535, 87.220], ["M9", 82.285, 75.220], ["M9", 82.285, 81.220], ["M9", 82.285, 87.220], ["M9", 94.785, 175.220], ["M9", 94.785, 181.220], ["M9", 94.785, 187.220], ["M9", 88.535, 175.220], ["M9", 88.535, 181.220], ["M9", 88.535, 187.220], ["M9", 82.285, 175.220], ["M9", 82.285, 181.220], ["M9", 82.285, 187.220], ["M9", 144.785, 25.220], ["M9", 144.785, 31.220], ["M9", 144.785, 37.220], ["M9", 138.535, 25.220], ["M9", 138.535, 31.220], ["M9", 138.535, 37.220], ["M9", 132.285, 25.220], ["M9", 132.285, 31.220], ["M9", 132.285, 37.220], ["M9", 144.785, 125.220], ["M9", 144.785, 131.220], ["M9", 144.785, 137.220], ["M9", 138.535, 125.220], ["M9", 138.535, 131.220], ["M9", 138.535, 137.220], ["M9", 132.285, 125.220], ["M9", 132.285, 131.220], ["M9", 132.285, 137.220], ["M9", 144.785, 225.220], ["M9", 144.785, 231.220], ["M9", 144.785, 237.220], ["M9", 138.535, 225.220], ["M9", 138.535, 231.220], ["M9", 138.535, 237.220], ["M9", 132.285, 225.220], ["M9", 132.285, 231.220], ["M9", 132.285, 237.220], ["M9", 194.785, 75.220], ["M9", 194.785, 81.220], ["M9", 194.785, 87.220], ["M9", 188.535, 75.220], ["M9", 188.535, 81.220], ["M9", 188.535, 87.220], ["M9", 182.285, 75.220], ["M9", 182.285, 81.220], ["M9", 182.285, 87.220], ["M9", 194.785, 175.220], ["M9", 194.785, 181.220], ["M9", 194.785, 187.220], ["M9", 188.535, 175.220], ["M9", 188.535, 181.220], ["M9", 188.535, 187.220], ["M9", 182.285, 175.220], ["M9", 182.285, 181.220], ["M9", 182.285, 187.220], ["M9", 244.785, 25.220], ["M9", 244.785, 31.220], ["M9", 244.785, 37.220], ["M9", 238.535, 25.220], ["M9", 238.535, 31.220], ["M9", 238.535, 37.220], ["M9", 232.285, 25.220], ["M9", 232.285, 31.220], ["M9", 232.285, 37.220], ["M9", 244.785, 125.220], ["M9", 244.785, 131.220], ["M9", 244.785, 137.220], ["M9", 238.535, 125.220], ["M9", 238.535, 131.220], ["M9", 238.535, 137.220], ["M9", 232.285, 125.220], ["M9", 232.285, 131.220], ["M9", 232.285, 137.220], ["M9", 244.785, 225.220], ["M9", 244.785, 231.220], ["M9", 244.785, 237.220], ["M9", 238.535, 225.220], ["M9", 238.535, 231.220], ["M9", 238.535, 237.220], ["M9", 232.285, 225.220], ["M9", 232.285, 231.220], ["M9", 232.285, 237.220], ["M9", 294.785, 75.220], ["M9", 294.785, 81.220], ["M9", 294.785, 87.220], ["M9", 288.535, 75.220], ["M9", 288.535, 81.220], ["M9", 288.535, 87.220], ["M9", 282.285, 75.220], ["M9", 282.285, 81.220], ["M9", 282.285, 87.220], ["M9", 294.785, 175.220], ["M9", 294.785, 181.220], ["M9", 294.785, 187.220], ["M9", 288.535, 175.220], ["M9", 288.535, 181.220], ["M9", 288.535, 187.220], ["M9", 282.285, 175.220], ["M9", 282.285, 181.220], ["M9", 282.285, 187.220], ["M9", 344.785, 25.220], ["M9", 344.785, 31.220], ["M9", 344.785, 37.220], ["M9", 338.535, 25.220], ["M9", 338.535, 31.220], ["M9", 338.535, 37.220], ["M9", 332.285, 25.220], ["M9", 332.285, 31.220], ["M9", 332.285, 37.220], ["M9", 344.785, 125.220], ["M9", 344.785, 131.220], ["M9", 344.785, 137.220], ["M9", 338.535, 125.220], ["M9", 338.535, 131.220], ["M9", 338.535, 137.220], ["M9", 332.285, 125.220], ["M9", 332.285, 131.220], ["M9", 332.285, 137.220], ["M9", 344.785, 225.220], ["M9", 344.785, 231.220], ["M9", 344.785, 237.220], ["M9", 338.535, 225.220], ["M9", 338.535, 231.220], ["M9", 338.535, 237.220], ["M9", 332.285, 225.220], ["M9", 332.285, 231.220], ["M9", 332.285, 237.220], ["M9", 394.785, 75.220], ["M9", 394.785, 81.220], ["M9", 394.785, 87.220], ["M9", 388.535, 75.220], ["M9", 388.535, 81.220], ["M9", 388.535, 87.220], ["M9", 382.285, 75.220], ["M9", 382.285, 81.220], ["M9", 382.285, 87.220], ["M9", 394.785, 175.220], ["M9", 394.785, 181.220], ["M9", 394.785, 187.220], ["M9", 388.535, 175.220], ["M9", 388.535, 181.220], ["M9", 388.535, 187.220], ["M9", 382.285, 175.220], ["M9", 382.285, 181.220], ["M9", 382.285, 187.220], ["M9", 444.785, 25.220], ["M9", 444.785, 31.220], ["M9", 444.785, 37.220], ["M9", 438.535, 25.220], ["M9", 438.535, 31.220], ["M9", 438.535, 37.220], ["M9", 432.285, 25.220], ["M9", 432.285, 31.220], ["M9", 432.285, 37.220], ["M9", 444.785, 125.220], ["M9", 444.785, 131.220], ["M9", 444.785, 137.220], ["M9", 438.535, 125.220], ["M9", 438.535, 131.220], ["M9", 438.535, 137.220], ["M9", 432.285, 125.220], ["M9", 432.285, 131.220], ["M9", 432.285, 137.220], ["M9", 444.785, 225.220], ["M9", 444.785, 231.220], ["M9", 444.785, 237.220], ["M9", 438.535, 225.220], ["M9", 438.535, 231.220], ["M9", 438.535, 237.220], ["M9", 432.285, 225.220], ["M9", 432.285, 231.220], ["M9", 432.285, 237.220], ["M9", 494.785, 75.220], ["M9", 494.785, 81.220], ["M9", 494.785, 87.220], ["M9", 488.535, 75.220], ["M9", 488.535, 81.220], ["M9", 488.535, 87.220], ["M9", 482.285, 75.220], ["M9", 482.285, 81.220], ["M9", 482.285, 87.220], ["M9", 494.785, 175.220], ["M9", 494.785, 181.220], ["M9", 494.785, 187.220], ["M9", 488.535, 175.220], ["M9", 488.535, 181.220], ["M9", 488.535, 187.220], ["M9", 482.285, 175.220], ["M9", 482.285, 181.220], ["M9", 482.285, 187.220]]
VSS = [["M9", 41.660, 75.220], ["M9", 41.660, 81.220], ["M9", 41.660, 87.220], ["M9", 35.410, 75.220], ["M9", 35.410, 81.220], ["M9", 35.410, 87.220], ["M9", 41.660, 175.220], ["M9", 41.660, 181.220], ["M9", 41.660, 187.220], ["M9", 35.410, 175.220], ["M9", 35.410, 181.220], ["M9", 35.410, 187.220], ["M9", 91.660, 25.220], ["M9", 91.660, 31.220], ["M9", 91.660, 37.220], ["M9", 85.410, 25.220], ["M9", 85.410, 31.220], ["M9", 85.410, 37.220], ["M9", 91.660, 125.220], ["M9", 91.660, 131.220], ["M9", 91.660, 137.220], ["M9", 85.410, 125.220], ["M9", 85.410, 131.220], ["M9", 85.410, 137.220], ["M9", 91.660, 225.220], ["M9", 91.660, 231.220], ["M9", 91.660, 237.220], ["M9", 85.410, 225.220], ["M9", 85.410, 231.220], ["M9", 85.410, 237.220], ["M9", 141.660, 75.220], ["M9", 141.660, 81.220], ["M9", 141.660, 87.220], ["M9", 135.410, 75.220], ["M9", 135.410, 81.220], ["M9", 135.410, 87.220], ["M9", 141.660, 175.220], ["M9", 141.660, 181.220], ["M9", 141.660, 187.220], ["M9", 135.410, 175.220], ["M9", 135.410, 181.220], ["M9", 135.410, 187.220], ["M9", 191.660, 25.220], ["M9", 191.660, 31.220], ["M9", 191.660, 37.220], ["M9", 185.410, 25.220], ["M9", 185.410, 31.220], ["M9", 185.410, 37.220], ["M9", 191.660, 125.220], ["M9", 191.660, 131.220], ["M9", 191.660, 137.220], ["M9", 185.410, 125.220], ["M9", 185.410, 131.220], ["M9", 185.410, 137.220], ["M9", 191.660, 225.220], ["M9", 191.660, 231.220], ["M9", 191.660, 237.220], ["M9", 185.410, 225.220], ["M9", 185.410, 231.220], ["M9", 185.410, 237.220], ["M9", 241.660, 75.220], ["M9", 241.660, 81.220], ["M9", 241.660, 87.220], ["M9", 235.410, 75.220], ["M9", 235.410, 81.220], ["M9", 235.410, 87.220], ["M9", 241.660, 175.220], ["M9", 241.660, 181.220], ["M9", 241.660, 187.220], ["M9", 235.410, 175.220], ["M9", 235.410, 181.220], ["M9", 235.410, 187.220], ["M9", 291.660, 25.220], ["M9", 291.660, 31.220], ["M9", 291.660, 37.220], ["M9", 285.410, 25.220], ["M9", 285.410, 31.220], ["M9", 285.410, 37.220], ["M9", 291.660, 125.220], ["M9", 291.660, 131.220], ["M9", 291.660, 137.220], ["M9", 285.410, 125.220], ["M9", 285.410, 131.220], ["M9", 285.410, 137.220], ["M9", 291.660, 225.220], ["M9", 291.660, 231.220], ["M9", 291.660, 237.220], ["M9", 285.410, 225.220], ["M9", 285.410, 231.220], ["M9", 285.410, 237.220], ["M9", 341.660, 75.220], ["M9", 341.660, 81.220], ["M9", 341.660, 87.220], ["M9", 335.410, 75.220], ["M9", 335.410, 81.220], ["M9", 335.410, 87.220], ["M9", 341.660, 175.220], ["M9", 341.660, 181.220], ["M9", 341.660, 187.220], ["M9", 335.410, 175.220], ["M9", 335.410, 181.220], ["M9", 335.410, 187.220], ["M9", 391.660, 25.220], ["M9", 391.660, 31.220], ["M9", 391.660, 37.220], ["M9", 385.410, 25.220], ["M9", 385.410, 31.220], ["M9", 385.410, 37.220], ["M9", 391.660, 125.220], ["M9", 391.660, 131.220], ["M9", 391.660, 137.220], ["M9", 385.410, 125.220], ["M9", 385.410, 131.220], ["M9", 385.410, 137.220], ["M9", 391.660, 225.220], ["M9", 391.660, 231.220], ["M9", 391.660, 237.220], ["M9", 385.410, 225.220], ["M9", 385.410, 231.220], ["M9", 385.410, 237.220], ["M9", 441.660, 75.220], ["M9", 441.660, 81.220], ["M9", 441.660, 87.220], ["M9", 435.410, 75.220], ["M9", 435.410, 81.220], ["M9", 435.410, 87.220], ["M9", 441.660, 175.220], ["M9", 441.660, 181.220], ["M9", 441.660, 187.220], ["M9", 435.410, 175.220], ["M9", 435.410, 181.220], ["M9", 435.410, 187.220], ["M9", 491.660, 25.220], ["M9", 491.660, 31.220], ["M9", 491.660, 37.220], ["M9", 485.410, 25.220], ["M9", 485.410, 31.220], ["M9", 485.410, 37.220], ["M9", 491.660, 125.220], ["M9", 491.660, 131.220], ["M9", 491.660, 137.220], ["M9", 485.410, 125.220], ["M9", 485.410, 131.220], ["M9", 485.410, 137.220], ["M9", 491.660, 225.220], ["M9", 491.660, 231.220], ["M9", 491.660, 237.220], ["M9", 485.410, 225.220], ["M9", 485.410, 231.220], ["M9", 485.410, 237.220]]
