# ----------------------------------------------------------------------------
# comb_top.bumps.toml : supply feed points, written by scripts/bump_sources.tcl
# ----------------------------------------------------------------------------
# Generated from the routed top by 'make bump-sources'; not edited by hand.
[power]
# VDD: 55 bumps on 5 of 27 straps
sources.VDD = [
    ["M9", 41.020, 19.000],
    ["M9", 41.020, 25.000],
    ["M9", 41.020, 31.000],
    ["M9", 41.020, 69.000],
    ["M9", 41.020, 75.000],
    ["M9", 41.020, 81.000],
    ["M9", 41.020, 119.000],
    ["M9", 41.020, 125.000],
    ["M9", 41.020, 131.000],
    ["M9", 41.020, 169.000],
    ["M9", 41.020, 175.000],
    ["M9", 41.020, 181.000],
    ["M9", 41.020, 219.000],
    ["M9", 41.020, 225.000],
    ["M9", 41.020, 231.000],
    ["M9", 41.020, 269.000],
    ["M9", 41.020, 275.000],
    ["M9", 41.020, 281.000],
    ["M9", 41.020, 319.000],
    ["M9", 41.020, 325.000],
    ["M9", 41.020, 331.000],
    ["M9", 41.020, 369.000],
    ["M9", 41.020, 375.000],
    ["M9", 41.020, 381.000],
    ["M9", 41.020, 419.000],
    ["M9", 41.020, 425.000],
    ["M9", 41.020, 431.000],
    ["M9", 41.020, 469.000],
    ["M9", 41.020, 475.000],
    ["M9", 41.020, 481.000],
    ["M9", 41.020, 519.000],
    ["M9", 41.020, 525.000],
    ["M9", 41.020, 531.000],
    ["M9", 91.020, 19.000],
    ["M9", 91.020, 25.000],
    ["M9", 91.020, 31.000],
    ["M9", 91.020, 69.000],
    ["M9", 91.020, 75.000],
    ["M9", 91.020, 81.000],
    ["M9", 91.020, 119.000],
    ["M9", 91.020, 125.000],
    ["M9", 91.020, 131.000],
    ["M9", 91.020, 169.000],
    ["M9", 91.020, 175.000],
    ["M9", 91.020, 181.000],
    ["M9", 91.020, 219.000],
    ["M9", 91.020, 225.000],
    ["M9", 91.020, 231.000],
    ["M9", 91.020, 269.000],
    ["M9", 91.020, 275.000],
    ["M9", 91.020, 281.000],
    ["M9", 91.020, 319.000],
    ["M9", 91.020, 325.000],
    ["M9", 91.020, 331.000],
    ["M9", 91.020, 369.000],
    ["M9", 91.020, 375.000],
    ["M9", 91.020, 381.000],
    ["M9", 91.020, 419.000],
    ["M9", 91.020, 425.000],
    ["M9", 91.020, 431.000],
    ["M9", 91.020, 469.000],
    ["M9", 91.020, 475.000],
    ["M9", 91.020, 481.000],
    ["M9", 91.020, 519.000],
    ["M9", 91.020, 525.000],
    ["M9", 91.020, 531.000],
    ["M9", 141.020, 19.000],
    ["M9", 141.020, 25.000],
    ["M9", 141.020, 31.000],
    ["M9", 141.020, 69.000],
    ["M9", 141.020, 75.000],
    ["M9", 141.020, 81.000],
    ["M9", 141.020, 119.000],
    ["M9", 141.020, 125.000],
    ["M9", 141.020, 131.000],
    ["M9", 141.020, 169.000],
    ["M9", 141.020, 175.000],
    ["M9", 141.020, 181.000],
    ["M9", 141.020, 219.000],
    ["M9", 141.020, 225.000],
    ["M9", 141.020, 231.000],
    ["M9", 141.020, 269.000],
    ["M9", 141.020, 275.000],
    ["M9", 141.020, 281.000],
    ["M9", 141.020, 319.000],
    ["M9", 141.020, 325.000],
    ["M9", 141.020, 331.000],
    ["M9", 141.020, 369.000],
    ["M9", 141.020, 375.000],
    ["M9", 141.020, 381.000],
    ["M9", 141.020, 419.000],
    ["M9", 141.020, 425.000],
    ["M9", 141.020, 431.000],
    ["M9", 141.020, 469.000],
    ["M9", 141.020, 475.000],
    ["M9", 141.020, 481.000],
    ["M9", 141.020, 519.000],
    ["M9", 141.020, 525.000],
    ["M9", 141.020, 531.000],
    ["M9", 191.020, 19.000],
    ["M9", 191.020, 25.000],
    ["M9", 191.020, 31.000],
    ["M9", 191.020, 69.000],
    ["M9", 191.020, 75.000],
    ["M9", 191.020, 81.000],
    ["M9", 191.020, 119.000],
    ["M9", 191.020, 125.000],
    ["M9", 191.020, 131.000],
    ["M9", 191.020, 169.000],
    ["M9", 191.020, 175.000],
    ["M9", 191.020, 181.000],
    ["M9", 191.020, 219.000],
    ["M9", 191.020, 225.000],
    ["M9", 191.020, 231.000],
    ["M9", 191.020, 269.000],
    ["M9", 191.020, 275.000],
    ["M9", 191.020, 281.000],
    ["M9", 191.020, 319.000],
    ["M9", 191.020, 325.000],
    ["M9", 191.020, 331.000],
    ["M9", 191.020, 369.000],
    ["M9", 191.020, 375.000],
    ["M9", 191.020, 381.000],
    ["M9", 191.020, 419.000],
    ["M9", 191.020, 425.000],
    ["M9", 191.020, 431.000],
    ["M9", 191.020, 469.000],
    ["M9", 191.020, 475.000],
    ["M9", 191.020, 481.000],
    ["M9", 191.020, 519.000],
    ["M9", 191.020, 525.000],
    ["M9", 191.020, 531.000],
    ["M9", 241.020, 19.000],
    ["M9", 241.020, 25.000],
    ["M9", 241.020, 31.000],
    ["M9", 241.020, 69.000],
    ["M9", 241.020, 75.000],
    ["M9", 241.020, 81.000],
    ["M9", 241.020, 119.000],
    ["M9", 241.020, 125.000],
    ["M9", 241.020, 131.000],
    ["M9", 241.020, 169.000],
    ["M9", 241.020, 175.000],
    ["M9", 241.020, 181.000],
    ["M9", 241.020, 219.000],
    ["M9", 241.020, 225.000],
    ["M9", 241.020, 231.000],
    ["M9", 241.020, 269.000],
    ["M9", 241.020, 275.000],
    ["M9", 241.020, 281.000],
    ["M9", 241.020, 319.000],
    ["M9", 241.020, 325.000],
    ["M9", 241.020, 331.000],
    ["M9", 241.020, 369.000],
    ["M9", 241.020, 375.000],
    ["M9", 241.020, 381.000],
    ["M9", 241.020, 419.000],
    ["M9", 241.020, 425.000],
    ["M9", 241.020, 431.000],
    ["M9", 241.020, 469.000],
    ["M9", 241.020, 475.000],
    ["M9", 241.020, 481.000],
    ["M9", 241.020, 519.000],
    ["M9", 241.020, 525.000],
    ["M9", 241.020, 531.000],
]
# VSS: 66 bumps on 6 of 27 straps
sources.VSS = [
    ["M9", 16.020, 44.000],
    ["M9", 16.020, 50.000],
    ["M9", 16.020, 56.000],
    ["M9", 16.020, 94.000],
    ["M9", 16.020, 100.000],
    ["M9", 16.020, 106.000],
    ["M9", 16.020, 144.000],
    ["M9", 16.020, 150.000],
    ["M9", 16.020, 156.000],
    ["M9", 16.020, 194.000],
    ["M9", 16.020, 200.000],
    ["M9", 16.020, 206.000],
    ["M9", 16.020, 244.000],
    ["M9", 16.020, 250.000],
    ["M9", 16.020, 256.000],
    ["M9", 16.020, 294.000],
    ["M9", 16.020, 300.000],
    ["M9", 16.020, 306.000],
    ["M9", 16.020, 344.000],
    ["M9", 16.020, 350.000],
    ["M9", 16.020, 356.000],
    ["M9", 16.020, 394.000],
    ["M9", 16.020, 400.000],
    ["M9", 16.020, 406.000],
    ["M9", 16.020, 444.000],
    ["M9", 16.020, 450.000],
    ["M9", 16.020, 456.000],
    ["M9", 16.020, 494.000],
    ["M9", 16.020, 500.000],
    ["M9", 16.020, 506.000],
    ["M9", 16.020, 544.000],
    ["M9", 16.020, 550.000],
    ["M9", 16.020, 556.000],
    ["M9", 66.020, 44.000],
    ["M9", 66.020, 50.000],
    ["M9", 66.020, 56.000],
    ["M9", 66.020, 94.000],
    ["M9", 66.020, 100.000],
    ["M9", 66.020, 106.000],
    ["M9", 66.020, 144.000],
    ["M9", 66.020, 150.000],
    ["M9", 66.020, 156.000],
    ["M9", 66.020, 194.000],
    ["M9", 66.020, 200.000],
    ["M9", 66.020, 206.000],
    ["M9", 66.020, 244.000],
    ["M9", 66.020, 250.000],
    ["M9", 66.020, 256.000],
    ["M9", 66.020, 294.000],
    ["M9", 66.020, 300.000],
    ["M9", 66.020, 306.000],
    ["M9", 66.020, 344.000],
    ["M9", 66.020, 350.000],
    ["M9", 66.020, 356.000],
    ["M9", 66.020, 394.000],
    ["M9", 66.020, 400.000],
    ["M9", 66.020, 406.000],
    ["M9", 66.020, 444.000],
    ["M9", 66.020, 450.000],
    ["M9", 66.020, 456.000],
    ["M9", 66.020, 494.000],
    ["M9", 66.020, 500.000],
    ["M9", 66.020, 506.000],
    ["M9", 66.020, 544.000],
    ["M9", 66.020, 550.000],
    ["M9", 66.020, 556.000],
    ["M9", 116.020, 44.000],
    ["M9", 116.020, 50.000],
    ["M9", 116.020, 56.000],
    ["M9", 116.020, 94.000],
    ["M9", 116.020, 100.000],
    ["M9", 116.020, 106.000],
    ["M9", 116.020, 144.000],
    ["M9", 116.020, 150.000],
    ["M9", 116.020, 156.000],
    ["M9", 116.020, 194.000],
    ["M9", 116.020, 200.000],
    ["M9", 116.020, 206.000],
    ["M9", 116.020, 244.000],
    ["M9", 116.020, 250.000],
    ["M9", 116.020, 256.000],
    ["M9", 116.020, 294.000],
    ["M9", 116.020, 300.000],
    ["M9", 116.020, 306.000],
    ["M9", 116.020, 344.000],
    ["M9", 116.020, 350.000],
    ["M9", 116.020, 356.000],
    ["M9", 116.020, 394.000],
    ["M9", 116.020, 400.000],
    ["M9", 116.020, 406.000],
    ["M9", 116.020, 444.000],
    ["M9", 116.020, 450.000],
    ["M9", 116.020, 456.000],
    ["M9", 116.020, 494.000],
    ["M9", 116.020, 500.000],
    ["M9", 116.020, 506.000],
    ["M9", 116.020, 544.000],
    ["M9", 116.020, 550.000],
    ["M9", 116.020, 556.000],
    ["M9", 166.020, 44.000],
    ["M9", 166.020, 50.000],
    ["M9", 166.020, 56.000],
    ["M9", 166.020, 94.000],
    ["M9", 166.020, 100.000],
    ["M9", 166.020, 106.000],
    ["M9", 166.020, 144.000],
    ["M9", 166.020, 150.000],
    ["M9", 166.020, 156.000],
    ["M9", 166.020, 194.000],
    ["M9", 166.020, 200.000],
    ["M9", 166.020, 206.000],
    ["M9", 166.020, 244.000],
    ["M9", 166.020, 250.000],
    ["M9", 166.020, 256.000],
    ["M9", 166.020, 294.000],
    ["M9", 166.020, 300.000],
    ["M9", 166.020, 306.000],
    ["M9", 166.020, 344.000],
    ["M9", 166.020, 350.000],
    ["M9", 166.020, 356.000],
    ["M9", 166.020, 394.000],
    ["M9", 166.020, 400.000],
    ["M9", 166.020, 406.000],
    ["M9", 166.020, 444.000],
    ["M9", 166.020, 450.000],
    ["M9", 166.020, 456.000],
    ["M9", 166.020, 494.000],
    ["M9", 166.020, 500.000],
    ["M9", 166.020, 506.000],
    ["M9", 166.020, 544.000],
    ["M9", 166.020, 550.000],
    ["M9", 166.020, 556.000],
    ["M9", 216.020, 44.000],
    ["M9", 216.020, 50.000],
    ["M9", 216.020, 56.000],
    ["M9", 216.020, 94.000],
    ["M9", 216.020, 100.000],
    ["M9", 216.020, 106.000],
    ["M9", 216.020, 144.000],
    ["M9", 216.020, 150.000],
    ["M9", 216.020, 156.000],
    ["M9", 216.020, 194.000],
    ["M9", 216.020, 200.000],
    ["M9", 216.020, 206.000],
    ["M9", 216.020, 244.000],
    ["M9", 216.020, 250.000],
    ["M9", 216.020, 256.000],
    ["M9", 216.020, 294.000],
    ["M9", 216.020, 300.000],
    ["M9", 216.020, 306.000],
    ["M9", 216.020, 344.000],
    ["M9", 216.020, 350.000],
    ["M9", 216.020, 356.000],
    ["M9", 216.020, 394.000],
    ["M9", 216.020, 400.000],
    ["M9", 216.020, 406.000],
    ["M9", 216.020, 444.000],
    ["M9", 216.020, 450.000],
    ["M9", 216.020, 456.000],
    ["M9", 216.020, 494.000],
    ["M9", 216.020, 500.000],
    ["M9", 216.020, 506.000],
    ["M9", 216.020, 544.000],
    ["M9", 216.020, 550.000],
    ["M9", 216.020, 556.000],
    ["M9", 266.020, 44.000],
    ["M9", 266.020, 50.000],
    ["M9", 266.020, 56.000],
    ["M9", 266.020, 94.000],
    ["M9", 266.020, 100.000],
    ["M9", 266.020, 106.000],
    ["M9", 266.020, 144.000],
    ["M9", 266.020, 150.000],
    ["M9", 266.020, 156.000],
    ["M9", 266.020, 194.000],
    ["M9", 266.020, 200.000],
    ["M9", 266.020, 206.000],
    ["M9", 266.020, 244.000],
    ["M9", 266.020, 250.000],
    ["M9", 266.020, 256.000],
    ["M9", 266.020, 294.000],
    ["M9", 266.020, 300.000],
    ["M9", 266.020, 306.000],
    ["M9", 266.020, 344.000],
    ["M9", 266.020, 350.000],
    ["M9", 266.020, 356.000],
    ["M9", 266.020, 394.000],
    ["M9", 266.020, 400.000],
    ["M9", 266.020, 406.000],
    ["M9", 266.020, 444.000],
    ["M9", 266.020, 450.000],
    ["M9", 266.020, 456.000],
    ["M9", 266.020, 494.000],
    ["M9", 266.020, 500.000],
    ["M9", 266.020, 506.000],
    ["M9", 266.020, 544.000],
    ["M9", 266.020, 550.000],
    ["M9", 266.020, 556.000],
]
