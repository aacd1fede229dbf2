# bfc_top bump sites, the static drop analysis's feed points
# Written by flow/top/pdn.tcl (make pdn-top), which fails while the committed
# copy in signoff/ differs.
[power]
sources.VDD = [["M9", 12.500, 12.500], ["M9", 37.500, 12.500], ["M9", 62.500, 12.500], ["M9", 87.500, 12.500], ["M9", 112.500, 12.500], ["M9", 137.500, 12.500], ["M9", 162.500, 12.500], ["M9", 187.500, 12.500], ["M9", 212.500, 12.500], ["M9", 237.500, 12.500], ["M9", 262.500, 12.500], ["M9", 287.500, 12.500], ["M9", 312.500, 12.500], ["M9", 337.500, 12.500], ["M9", 362.500, 12.500], ["M9", 387.500, 12.500], ["M9", 412.500, 12.500], ["M9", 437.500, 12.500], ["M9", 462.500, 12.500], ["M9", 487.500, 12.500], ["M9", 512.500, 12.500], ["M9", 537.500, 12.500], ["M9", 562.500, 12.500], ["M9", 587.500, 12.500], ["M9", 612.500, 12.500], ["M9", 637.500, 12.500], ["M9", 662.500, 12.500], ["M9", 687.500, 12.500], ["M9", 712.500, 12.500], ["M9", 12.500, 62.500], ["M9", 37.500, 62.500], ["M9", 62.500, 62.500], ["M9", 87.500, 62.500], ["M9", 112.500, 62.500], ["M9", 137.500, 62.500], ["M9", 162.500, 62.500], ["M9", 187.500, 62.500], ["M9", 212.500, 62.500], ["M9", 237.500, 62.500], ["M9", 262.500, 62.500], ["M9", 287.500, 62.500], ["M9", 312.500, 62.500], ["M9", 337.500, 62.500], ["M9", 362.500, 62.500], ["M9", 387.500, 62.500], ["M9", 412.500, 62.500], ["M9", 437.500, 62.500], ["M9", 462.500, 62.500], ["M9", 487.500, 62.500], ["M9", 512.500, 62.500], ["M9", 537.500, 62.500], ["M9", 562.500, 62.500], ["M9", 587.500, 62.500], ["M9", 612.500, 62.500], ["M9", 637.500, 62.500], ["M9", 662.500, 62.500], ["M9", 687.500, 62.500], ["M9", 712.500, 62.500], ["M9", 12.500, 112.500], ["M9", 37.500, 112.500], ["M9", 62.500, 112.500], ["M9", 87.500, 112.500], ["M9", 112.500, 112.500], ["M9", 137.500, 112.500], ["M9", 162.500, 112.500], ["M9", 187.500, 112.500], ["M9", 212.500, 112.500], ["M9", 237.500, 112.500], ["M9", 262.500, 112.500], ["M9", 287.500, 112.500], ["M9", 312.500, 112.500], ["M9", 337.500, 112.500], ["M9", 362.500, 112.500], ["M9", 387.500, 112.500], ["M9", 412.500, 112.500], ["M9", 437.500, 112.500], ["M9", 462.500, 112.500], ["M9", 487.500, 112.500], ["M9", 512.500, 112.500], ["M9", 537.500, 112.500], ["M9", 562.500, 112.500], ["M9", 587.500, 112.500], ["M9", 612.500, 112.500], ["M9", 637.500, 112.500], ["M9", 662.500, 112.500], ["M9", 687.500, 112.500], ["M9", 712.500, 112.500], ["M9", 12.500, 162.500], ["M9", 37.500, 162.500], ["M9", 62.500, 162.500], ["M9", 87.500, 162.500], ["M9", 112.500, 162.500], ["M9", 137.500, 162.500], ["M9", 162.500, 162.500], ["M9", 187.500, 162.500], ["M9", 212.500, 162.500], ["M9", 237.500, 162.500], ["M9", 262.500, 162.500], ["M9", 287.500, 162.500], ["M9", 312.500, 162.500], ["M9", 337.500, 162.500], ["M9", 362.500, 162.500], ["M9", 387.500, 162.500], ["M9", 412.500, 162.500], ["M9", 437.500, 162.500], ["M9", 462.500, 162.500], ["M9", 487.500, 162.500], ["M9", 512.500, 162.500], ["M9", 537.500, 162.500], ["M9", 562.500, 162.500], ["M9", 587.500, 162.500], ["M9", 612.500, 162.500], ["M9", 637.500, 162.500], ["M9", 662.500, 162.500], ["M9", 687.500, 162.500], ["M9", 712.500, 162.500], ["M9", 12.500, 212.500], ["M9", 37.500, 212.500], ["M9", 62.500, 212.500], ["M9", 87.500, 212.500], ["M9", 112.500, 212.500], ["M9", 137.500, 212.500], ["M9", 162.500, 212.500], ["M9", 187.500, 212.500], ["M9", 212.500, 212.500], ["M9", 237.500, 212.500], ["M9", 262.500, 212.500], ["M9", 287.500, 212.500], ["M9", 312.500, 212.500], ["M9", 337.500, 212.500], ["M9", 362.500, 212.500], ["M9", 387.500, 212.500], ["M9", 412.500, 212.500], ["M9", 437.500, 212.500], ["M9", 462.500, 212.500], ["M9", 487.500, 212.500], ["M9", 512.500, 212.500], ["M9", 537.500, 212.500], ["M9", 562.500, 212.500], ["M9", 587.500, 212.500], ["M9", 612.500, 212.500], ["M9", 637.500, 212.500], ["M9", 662.500, 212.500], ["M9", 687.500, 212.500], ["M9", 712.500, 212.500], ["M9", 12.500, 262.500], ["M9", 37.500, 262.500], ["M9", 62.500, 262.500], ["M9", 87.500, 262.500], ["M9", 112.500, 262.500], ["M9", 137.500, 262.500], ["M9", 162.500, 262.500], ["M9", 187.500, 262.500], ["M9", 212.500, 262.500], ["M9", 237.500, 262.500], ["M9", 262.500, 262.500], ["M9", 287.500, 262.500], ["M9", 312.500, 262.500], ["M9", 337.500, 262.500], ["M9", 362.500, 262.500], ["M9", 387.500, 262.500], ["M9", 412.500, 262.500], ["M9", 437.500, 262.500], ["M9", 462.500, 262.500], ["M9", 487.500, 262.500], ["M9", 512.500, 262.500], ["M9", 537.500, 262.500], ["M9", 562.500, 262.500], ["M9", 587.500, 262.500], ["M9", 612.500, 262.500], ["M9", 637.500, 262.500], ["M9", 662.500, 262.500], ["M9", 687.500, 262.500], ["M9", 712.500, 262.500], ["M9", 12.500, 312.500], ["M9", 37.500, 312.500], ["M9", 62.500, 312.500], ["M9", 87.500, 312.500], ["M9", 112.500, 312.500], ["M9", 137.500, 312.500], ["M9", 162.500, 312.500], ["M9", 187.500, 312.500], ["M9", 212.500, 312.500], ["M9", 237.500, 312.500], ["M9", 262.500, 312.500], ["M9", 287.500, 312.500], ["M9", 312.500, 312.500], ["M9", 337.500, 312.500], ["M9", 362.500, 312.500], ["M9", 387.500, 312.500], ["M9", 412.500, 312.500], ["M9", 437.500, 312.500], ["M9", 462.500, 312.500], ["M9", 487.500, 312.500], ["M9", 512.500, 312.500], ["M9", 537.500, 312.500], ["M9", 562.500, 312.500], ["M9", 587.500, 312.500], ["M9", 612.500, 312.500], ["M9", 637.500, 312.500], ["M9", 662.500, 312.500], ["M9", 687.500, 312.500], ["M9", 712.500, 312.500]]
sources.VSS = [["M9", 6.250, 6.250], ["M9", 31.250, 6.250], ["M9", 56.250, 6.250], ["M9", 81.250, 6.250], ["M9", 106.250, 6.250], ["M9", 131.250, 6.250], ["M9", 156.250, 6.250], ["M9", 181.250, 6.250], ["M9", 206.250, 6.250], ["M9", 231.250, 6.250], ["M9", 256.250, 6.250], ["M9", 281.250, 6.250], ["M9", 306.250, 6.250], ["M9", 331.250, 6.250], ["M9", 356.250, 6.250], ["M9", 381.250, 6.250], ["M9", 406.250, 6.250], ["M9", 431.250, 6.250], ["M9", 456.250, 6.250], ["M9", 481.250, 6.250], ["M9", 506.250, 6.250], ["M9", 531.250, 6.250], ["M9", 556.250, 6.250], ["M9", 581.250, 6.250], ["M9", 606.250, 6.250], ["M9", 631.250, 6.250], ["M9", 656.250, 6.250], ["M9", 681.250, 6.250], ["M9", 706.250, 6.250], ["M9", 6.250, 56.250], ["M9", 31.250, 56.250], ["M9", 56.250, 56.250], ["M9", 81.250, 56.250], ["M9", 106.250, 56.250], ["M9", 131.250, 56.250], ["M9", 156.250, 56.250], ["M9", 181.250, 56.250], ["M9", 206.250, 56.250], ["M9", 231.250, 56.250], ["M9", 256.250, 56.250], ["M9", 281.250, 56.250], ["M9", 306.250, 56.250], ["M9", 331.250, 56.250], ["M9", 356.250, 56.250], ["M9", 381.250, 56.250], ["M9", 406.250, 56.250], ["M9", 431.250, 56.250], ["M9", 456.250, 56.250], ["M9", 481.250, 56.250], ["M9", 506.250, 56.250], ["M9", 531.250, 56.250], ["M9", 556.250, 56.250], ["M9", 581.250, 56.250], ["M9", 606.250, 56.250], ["M9", 631.250, 56.250], ["M9", 656.250, 56.250], ["M9", 681.250, 56.250], ["M9", 706.250, 56.250], ["M9", 6.250, 106.250], ["M9", 31.250, 106.250], ["M9", 56.250, 106.250], ["M9", 81.250, 106.250], ["M9", 106.250, 106.250], ["M9", 131.250, 106.250], ["M9", 156.250, 106.250], ["M9", 181.250, 106.250], ["M9", 206.250, 106.250], ["M9", 231.250, 106.250], ["M9", 256.250, 106.250], ["M9", 281.250, 106.250], ["M9", 306.250, 106.250], ["M9", 331.250, 106.250], ["M9", 356.250, 106.250], ["M9", 381.250, 106.250], ["M9", 406.250, 106.250], ["M9", 431.250, 106.250], ["M9", 456.250, 106.250], ["M9", 481.250, 106.250], ["M9", 506.250, 106.250], ["M9", 531.250, 106.250], ["M9", 556.250, 106.250], ["M9", 581.250, 106.250], ["M9", 606.250, 106.250], ["M9", 631.250, 106.250], ["M9", 656.250, 106.250], ["M9", 681.250, 106.250], ["M9", 706.250, 106.250], ["M9", 6.250, 156.250], ["M9", 31.250, 156.250], ["M9", 56.250, 156.250], ["M9", 81.250, 156.250], ["M9", 106.250, 156.250], ["M9", 131.250, 156.250], ["M9", 156.250, 156.250], ["M9", 181.250, 156.250], ["M9", 206.250, 156.250], ["M9", 231.250, 156.250], ["M9", 256.250, 156.250], ["M9", 281.250, 156.250], ["M9", 306.250, 156.250], ["M9", 331.250, 156.250], ["M9", 356.250, 156.250], ["M9", 381.250, 156.250], ["M9", 406.250, 156.250], ["M9", 431.250, 156.250], ["M9", 456.250, 156.250], ["M9", 481.250, 156.250], ["M9", 506.250, 156.250], ["M9", 531.250, 156.250], ["M9", 556.250, 156.250], ["M9", 581.250, 156.250], ["M9", 606.250, 156.250], ["M9", 631.250, 156.250], ["M9", 656.250, 156.250], ["M9", 681.250, 156.250], ["M9", 706.250, 156.250], ["M9", 6.250, 206.250], ["M9", 31.250, 206.250], ["M9", 56.250, 206.250], ["M9", 81.250, 206.250], ["M9", 106.250, 206.250], ["M9", 131.250, 206.250], ["M9", 156.250, 206.250], ["M9", 181.250, 206.250], ["M9", 206.250, 206.250], ["M9", 231.250, 206.250], ["M9", 256.250, 206.250], ["M9", 281.250, 206.250], ["M9", 306.250, 206.250], ["M9", 331.250, 206.250], ["M9", 356.250, 206.250], ["M9", 381.250, 206.250], ["M9", 406.250, 206.250], ["M9", 431.250, 206.250], ["M9", 456.250, 206.250], ["M9", 481.250, 206.250], ["M9", 506.250, 206.250], ["M9", 531.250, 206.250], ["M9", 556.250, 206.250], ["M9", 581.250, 206.250], ["M9", 606.250, 206.250], ["M9", 631.250, 206.250], ["M9", 656.250, 206.250], ["M9", 681.250, 206.250], ["M9", 706.250, 206.250], ["M9", 6.250, 256.250], ["M9", 31.250, 256.250], ["M9", 56.250, 256.250], ["M9", 81.250, 256.250], ["M9", 106.250, 256.250], ["M9", 131.250, 256.250], ["M9", 156.250, 256.250], ["M9", 181.250, 256.250], ["M9", 206.250, 256.250], ["M9", 231.250, 256.250], ["M9", 256.250, 256.250], ["M9", 281.250, 256.250], ["M9", 306.250, 256.250], ["M9", 331.250, 256.250], ["M9", 356.250, 256.250], ["M9", 381.250, 256.250], ["M9", 406.250, 256.250], ["M9", 431.250, 256.250], ["M9", 456.250, 256.250], ["M9", 481.250, 256.250], ["M9", 506.250, 256.250], ["M9", 531.250, 256.250], ["M9", 556.250, 256.250], ["M9", 581.250, 256.250], ["M9", 606.250, 256.250], ["M9", 631.250, 256.250], ["M9", 656.250, 256.250], ["M9", 681.250, 256.250], ["M9", 706.250, 256.250], ["M9", 6.250, 306.250], ["M9", 31.250, 306.250], ["M9", 56.250, 306.250], ["M9", 81.250, 306.250], ["M9", 106.250, 306.250], ["M9", 131.250, 306.250], ["M9", 156.250, 306.250], ["M9", 181.250, 306.250], ["M9", 206.250, 306.250], ["M9", 231.250, 306.250], ["M9", 256.250, 306.250], ["M9", 281.250, 306.250], ["M9", 306.250, 306.250], ["M9", 331.250, 306.250], ["M9", 356.250, 306.250], ["M9", 381.250, 306.250], ["M9", 406.250, 306.250], ["M9", 431.250, 306.250], ["M9", 456.250, 306.250], ["M9", 481.250, 306.250], ["M9", 506.250, 306.250], ["M9", 531.250, 306.250], ["M9", 556.250, 306.250], ["M9", 581.250, 306.250], ["M9", 606.250, 306.250], ["M9", 631.250, 306.250], ["M9", 656.250, 306.250], ["M9", 681.250, 306.250], ["M9", 706.250, 306.250]]
