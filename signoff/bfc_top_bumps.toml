# bfc_top bump sites, the static drop analysis's feed points
# Written by flow/top/pdn.tcl (make pdn-top), which fails while the committed
# copy in signoff/ differs.
[power]
sources.VDD = [["M9", 18.750, 18.750], ["M9", 43.750, 18.750], ["M9", 68.750, 18.750], ["M9", 93.750, 18.750], ["M9", 118.750, 18.750], ["M9", 143.750, 18.750], ["M9", 168.750, 18.750], ["M9", 193.750, 18.750], ["M9", 218.750, 18.750], ["M9", 243.750, 18.750], ["M9", 268.750, 18.750], ["M9", 293.750, 18.750], ["M9", 318.750, 18.750], ["M9", 343.750, 18.750], ["M9", 368.750, 18.750], ["M9", 393.750, 18.750], ["M9", 418.750, 18.750], ["M9", 443.750, 18.750], ["M9", 468.750, 18.750], ["M9", 493.750, 18.750], ["M9", 518.750, 18.750], ["M9", 543.750, 18.750], ["M9", 568.750, 18.750], ["M9", 593.750, 18.750], ["M9", 618.750, 18.750], ["M9", 643.750, 18.750], ["M9", 668.750, 18.750], ["M9", 693.750, 18.750], ["M9", 718.750, 18.750], ["M9", 18.750, 68.750], ["M9", 43.750, 68.750], ["M9", 68.750, 68.750], ["M9", 93.750, 68.750], ["M9", 118.750, 68.750], ["M9", 143.750, 68.750], ["M9", 168.750, 68.750], ["M9", 193.750, 68.750], ["M9", 218.750, 68.750], ["M9", 243.750, 68.750], ["M9", 268.750, 68.750], ["M9", 293.750, 68.750], ["M9", 318.750, 68.750], ["M9", 343.750, 68.750], ["M9", 368.750, 68.750], ["M9", 393.750, 68.750], ["M9", 418.750, 68.750], ["M9", 443.750, 68.750], ["M9", 468.750, 68.750], ["M9", 493.750, 68.750], ["M9", 518.750, 68.750], ["M9", 543.750, 68.750], ["M9", 568.750, 68.750], ["M9", 593.750, 68.750], ["M9", 618.750, 68.750], ["M9", 643.750, 68.750], ["M9", 668.750, 68.750], ["M9", 693.750, 68.750], ["M9", 718.750, 68.750], ["M9", 18.750, 118.750], ["M9", 43.750, 118.750], ["M9", 68.750, 118.750], ["M9", 93.750, 118.750], ["M9", 118.750, 118.750], ["M9", 143.750, 118.750], ["M9", 168.750, 118.750], ["M9", 193.750, 118.750], ["M9", 218.750, 118.750], ["M9", 243.750, 118.750], ["M9", 268.750, 118.750], ["M9", 293.750, 118.750], ["M9", 318.750, 118.750], ["M9", 343.750, 118.750], ["M9", 368.750, 118.750], ["M9", 393.750, 118.750], ["M9", 418.750, 118.750], ["M9", 443.750, 118.750], ["M9", 468.750, 118.750], ["M9", 493.750, 118.750], ["M9", 518.750, 118.750], ["M9", 543.750, 118.750], ["M9", 568.750, 118.750], ["M9", 593.750, 118.750], ["M9", 618.750, 118.750], ["M9", 643.750, 118.750], ["M9", 668.750, 118.750], ["M9", 693.750, 118.750], ["M9", 718.750, 118.750], ["M9", 18.750, 168.750], ["M9", 43.750, 168.750], ["M9", 68.750, 168.750], ["M9", 93.750, 168.750], ["M9", 118.750, 168.750], ["M9", 143.750, 168.750], ["M9", 168.750, 168.750], ["M9", 193.750, 168.750], ["M9", 218.750, 168.750], ["M9", 243.750, 168.750], ["M9", 268.750, 168.750], ["M9", 293.750, 168.750], ["M9", 318.750, 168.750], ["M9", 343.750, 168.750], ["M9", 368.750, 168.750], ["M9", 393.750, 168.750], ["M9", 418.750, 168.750], ["M9", 443.750, 168.750], ["M9", 468.750, 168.750], ["M9", 493.750, 168.750], ["M9", 518.750, 168.750], ["M9", 543.750, 168.750], ["M9", 568.750, 168.750], ["M9", 593.750, 168.750], ["M9", 618.750, 168.750], ["M9", 643.750, 168.750], ["M9", 668.750, 168.750], ["M9", 693.750, 168.750], ["M9", 718.750, 168.750], ["M9", 18.750, 218.750], ["M9", 43.750, 218.750], ["M9", 68.750, 218.750], ["M9", 93.750, 218.750], ["M9", 118.750, 218.750], ["M9", 143.750, 218.750], ["M9", 168.750, 218.750], ["M9", 193.750, 218.750], ["M9", 218.750, 218.750], ["M9", 243.750, 218.750], ["M9", 268.750, 218.750], ["M9", 293.750, 218.750], ["M9", 318.750, 218.750], ["M9", 343.750, 218.750], ["M9", 368.750, 218.750], ["M9", 393.750, 218.750], ["M9", 418.750, 218.750], ["M9", 443.750, 218.750], ["M9", 468.750, 218.750], ["M9", 493.750, 218.750], ["M9", 518.750, 218.750], ["M9", 543.750, 218.750], ["M9", 568.750, 218.750], ["M9", 593.750, 218.750], ["M9", 618.750, 218.750], ["M9", 643.750, 218.750], ["M9", 668.750, 218.750], ["M9", 693.750, 218.750], ["M9", 718.750, 218.750], ["M9", 18.750, 268.750], ["M9", 43.750, 268.750], ["M9", 68.750, 268.750], ["M9", 93.750, 268.750], ["M9", 118.750, 268.750], ["M9", 143.750, 268.750], ["M9", 168.750, 268.750], ["M9", 193.750, 268.750], ["M9", 218.750, 268.750], ["M9", 243.750, 268.750], ["M9", 268.750, 268.750], ["M9", 293.750, 268.750], ["M9", 318.750, 268.750], ["M9", 343.750, 268.750], ["M9", 368.750, 268.750], ["M9", 393.750, 268.750], ["M9", 418.750, 268.750], ["M9", 443.750, 268.750], ["M9", 468.750, 268.750], ["M9", 493.750, 268.750], ["M9", 518.750, 268.750], ["M9", 543.750, 268.750], ["M9", 568.750, 268.750], ["M9", 593.750, 268.750], ["M9", 618.750, 268.750], ["M9", 643.750, 268.750], ["M9", 668.750, 268.750], ["M9", 693.750, 268.750], ["M9", 718.750, 268.750], ["M9", 18.750, 318.750], ["M9", 43.750, 318.750], ["M9", 68.750, 318.750], ["M9", 93.750, 318.750], ["M9", 118.750, 318.750], ["M9", 143.750, 318.750], ["M9", 168.750, 318.750], ["M9", 193.750, 318.750], ["M9", 218.750, 318.750], ["M9", 243.750, 318.750], ["M9", 268.750, 318.750], ["M9", 293.750, 318.750], ["M9", 318.750, 318.750], ["M9", 343.750, 318.750], ["M9", 368.750, 318.750], ["M9", 393.750, 318.750], ["M9", 418.750, 318.750], ["M9", 443.750, 318.750], ["M9", 468.750, 318.750], ["M9", 493.750, 318.750], ["M9", 518.750, 318.750], ["M9", 543.750, 318.750], ["M9", 568.750, 318.750], ["M9", 593.750, 318.750], ["M9", 618.750, 318.750], ["M9", 643.750, 318.750], ["M9", 668.750, 318.750], ["M9", 693.750, 318.750], ["M9", 718.750, 318.750]]
sources.VSS = [["M9", 6.250, 6.250], ["M9", 31.250, 6.250], ["M9", 56.250, 6.250], ["M9", 81.250, 6.250], ["M9", 106.250, 6.250], ["M9", 131.250, 6.250], ["M9", 156.250, 6.250], ["M9", 181.250, 6.250], ["M9", 206.250, 6.250], ["M9", 231.250, 6.250], ["M9", 256.250, 6.250], ["M9", 281.250, 6.250], ["M9", 306.250, 6.250], ["M9", 331.250, 6.250], ["M9", 356.250, 6.250], ["M9", 381.250, 6.250], ["M9", 406.250, 6.250], ["M9", 431.250, 6.250], ["M9", 456.250, 6.250], ["M9", 481.250, 6.250], ["M9", 506.250, 6.250], ["M9", 531.250, 6.250], ["M9", 556.250, 6.250], ["M9", 581.250, 6.250], ["M9", 606.250, 6.250], ["M9", 631.250, 6.250], ["M9", 656.250, 6.250], ["M9", 681.250, 6.250], ["M9", 706.250, 6.250], ["M9", 6.250, 56.250], ["M9", 31.250, 56.250], ["M9", 56.250, 56.250], ["M9", 81.250, 56.250], ["M9", 106.250, 56.250], ["M9", 131.250, 56.250], ["M9", 156.250, 56.250], ["M9", 181.250, 56.250], ["M9", 206.250, 56.250], ["M9", 231.250, 56.250], ["M9", 256.250, 56.250], ["M9", 281.250, 56.250], ["M9", 306.250, 56.250], ["M9", 331.250, 56.250], ["M9", 356.250, 56.250], ["M9", 381.250, 56.250], ["M9", 406.250, 56.250], ["M9", 431.250, 56.250], ["M9", 456.250, 56.250], ["M9", 481.250, 56.250], ["M9", 506.250, 56.250], ["M9", 531.250, 56.250], ["M9", 556.250, 56.250], ["M9", 581.250, 56.250], ["M9", 606.250, 56.250], ["M9", 631.250, 56.250], ["M9", 656.250, 56.250], ["M9", 681.250, 56.250], ["M9", 706.250, 56.250], ["M9", 6.250, 106.250], ["M9", 31.250, 106.250], ["M9", 56.250, 106.250], ["M9", 81.250, 106.250], ["M9", 106.250, 106.250], ["M9", 131.250, 106.250], ["M9", 156.250, 106.250], ["M9", 181.250, 106.250], ["M9", 206.250, 106.250], ["M9", 231.250, 106.250], ["M9", 256.250, 106.250], ["M9", 281.250, 106.250], ["M9", 306.250, 106.250], ["M9", 331.250, 106.250], ["M9", 356.250, 106.250], ["M9", 381.250, 106.250], ["M9", 406.250, 106.250], ["M9", 431.250, 106.250], ["M9", 456.250, 106.250], ["M9", 481.250, 106.250], ["M9", 506.250, 106.250], ["M9", 531.250, 106.250], ["M9", 556.250, 106.250], ["M9", 581.250, 106.250], ["M9", 606.250, 106.250], ["M9", 631.250, 106.250], ["M9", 656.250, 106.250], ["M9", 681.250, 106.250], ["M9", 706.250, 106.250], ["M9", 6.250, 156.250], ["M9", 31.250, 156.250], ["M9", 56.250, 156.250], ["M9", 81.250, 156.250], ["M9", 106.250, 156.250], ["M9", 131.250, 156.250], ["M9", 156.250, 156.250], ["M9", 181.250, 156.250], ["M9", 206.250, 156.250], ["M9", 231.250, 156.250], ["M9", 256.250, 156.250], ["M9", 281.250, 156.250], ["M9", 306.250, 156.250], ["M9", 331.250, 156.250], ["M9", 356.250, 156.250], ["M9", 381.250, 156.250], ["M9", 406.250, 156.250], ["M9", 431.250, 156.250], ["M9", 456.250, 156.250], ["M9", 481.250, 156.250], ["M9", 506.250, 156.250], ["M9", 531.250, 156.250], ["M9", 556.250, 156.250], ["M9", 581.250, 156.250], ["M9", 606.250, 156.250], ["M9", 631.250, 156.250], ["M9", 656.250, 156.250], ["M9", 681.250, 156.250], ["M9", 706.250, 156.250], ["M9", 6.250, 206.250], ["M9", 31.250, 206.250], ["M9", 56.250, 206.250], ["M9", 81.250, 206.250], ["M9", 106.250, 206.250], ["M9", 131.250, 206.250], ["M9", 156.250, 206.250], ["M9", 181.250, 206.250], ["M9", 206.250, 206.250], ["M9", 231.250, 206.250], ["M9", 256.250, 206.250], ["M9", 281.250, 206.250], ["M9", 306.250, 206.250], ["M9", 331.250, 206.250], ["M9", 356.250, 206.250], ["M9", 381.250, 206.250], ["M9", 406.250, 206.250], ["M9", 431.250, 206.250], ["M9", 456.250, 206.250], ["M9", 481.250, 206.250], ["M9", 506.250, 206.250], ["M9", 531.250, 206.250], ["M9", 556.250, 206.250], ["M9", 581.250, 206.250], ["M9", 606.250, 206.250], ["M9", 631.250, 206.250], ["M9", 656.250, 206.250], ["M9", 681.250, 206.250], ["M9", 706.250, 206.250], ["M9", 6.250, 256.250], ["M9", 31.250, 256.250], ["M9", 56.250, 256.250], ["M9", 81.250, 256.250], ["M9", 106.250, 256.250], ["M9", 131.250, 256.250], ["M9", 156.250, 256.250], ["M9", 181.250, 256.250], ["M9", 206.250, 256.250], ["M9", 231.250, 256.250], ["M9", 256.250, 256.250], ["M9", 281.250, 256.250], ["M9", 306.250, 256.250], ["M9", 331.250, 256.250], ["M9", 356.250, 256.250], ["M9", 381.250, 256.250], ["M9", 406.250, 256.250], ["M9", 431.250, 256.250], ["M9", 456.250, 256.250], ["M9", 481.250, 256.250], ["M9", 506.250, 256.250], ["M9", 531.250, 256.250], ["M9", 556.250, 256.250], ["M9", 581.250, 256.250], ["M9", 606.250, 256.250], ["M9", 631.250, 256.250], ["M9", 656.250, 256.250], ["M9", 681.250, 256.250], ["M9", 706.250, 256.250], ["M9", 6.250, 306.250], ["M9", 31.250, 306.250], ["M9", 56.250, 306.250], ["M9", 81.250, 306.250], ["M9", 106.250, 306.250], ["M9", 131.250, 306.250], ["M9", 156.250, 306.250], ["M9", 181.250, 306.250], ["M9", 206.250, 306.250], ["M9", 231.250, 306.250], ["M9", 256.250, 306.250], ["M9", 281.250, 306.250], ["M9", 306.250, 306.250], ["M9", 331.250, 306.250], ["M9", 356.250, 306.250], ["M9", 381.250, 306.250], ["M9", 406.250, 306.250], ["M9", 431.250, 306.250], ["M9", 456.250, 306.250], ["M9", 481.250, 306.250], ["M9", 506.250, 306.250], ["M9", 531.250, 306.250], ["M9", 556.250, 306.250], ["M9", 581.250, 306.250], ["M9", 606.250, 306.250], ["M9", 631.250, 306.250], ["M9", 656.250, 306.250], ["M9", 681.250, 306.250], ["M9", 706.250, 306.250]]
