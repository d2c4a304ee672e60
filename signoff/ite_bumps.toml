# ------------------------------------------------------------------------------
# ite_bumps.toml : supply bump feed points, written by flow/ite/bumps.tcl
# ------------------------------------------------------------------------------

# 60 VDD and 60 VSS bumps at a 50.0 um pitch per rail, pads of 16.0 um,
# from 6_final.odb with a die of 750.816 x 213.570 um
[power]
sources.VDD = [
  ["M9", 39.080, 13.285],
  ["M9", 39.080, 17.285],
  ["M9", 39.080, 21.285],
  ["M9", 39.080, 25.285],
  ["M9", 31.080, 13.285],
  ["M9", 31.080, 17.285],
  ["M9", 31.080, 21.285],
  ["M9", 31.080, 25.285],
  ["M9", 39.080, 63.285],
  ["M9", 39.080, 67.285],
  ["M9", 39.080, 71.285],
  ["M9", 39.080, 75.285],
  ["M9", 31.080, 63.285],
  ["M9", 31.080, 67.285],
  ["M9", 31.080, 71.285],
  ["M9", 31.080, 75.285],
  ["M9", 39.080, 113.285],
  ["M9", 39.080, 117.285],
  ["M9", 39.080, 121.285],
  ["M9", 39.080, 125.285],
  ["M9", 31.080, 113.285],
  ["M9", 31.080, 117.285],
  ["M9", 31.080, 121.285],
  ["M9", 31.080, 125.285],
  ["M9", 39.080, 163.285],
  ["M9", 39.080, 167.285],
  ["M9", 39.080, 171.285],
  ["M9", 39.080, 175.285],
  ["M9", 31.080, 163.285],
  ["M9", 31.080, 167.285],
  ["M9", 31.080, 171.285],
  ["M9", 31.080, 175.285],
  ["M9", 95.080, 13.285],
  ["M9", 95.080, 17.285],
  ["M9", 95.080, 21.285],
  ["M9", 95.080, 25.285],
  ["M9", 87.080, 13.285],
  ["M9", 87.080, 17.285],
  ["M9", 87.080, 21.285],
  ["M9", 87.080, 25.285],
  ["M9", 95.080, 63.285],
  ["M9", 95.080, 67.285],
  ["M9", 95.080, 71.285],
  ["M9", 95.080, 75.285],
  ["M9", 87.080, 63.285],
  ["M9", 87.080, 67.285],
  ["M9", 87.080, 71.285],
  ["M9", 87.080, 75.285],
  ["M9", 95.080, 113.285],
  ["M9", 95.080, 117.285],
  ["M9", 95.080, 121.285],
  ["M9", 95.080, 125.285],
  ["M9", 87.080, 113.285],
  ["M9", 87.080, 117.285],
  ["M9", 87.080, 121.285],
  ["M9", 87.080, 125.285],
  ["M9", 95.080, 163.285],
  ["M9", 95.080, 167.285],
  ["M9", 95.080, 171.285],
  ["M9", 95.080, 175.285],
  ["M9", 87.080, 163.285],
  ["M9", 87.080, 167.285],
  ["M9", 87.080, 171.285],
  ["M9", 87.080, 175.285],
  ["M9", 143.080, 13.285],
  ["M9", 143.080, 17.285],
  ["M9", 143.080, 21.285],
  ["M9", 143.080, 25.285],
  ["M9", 135.080, 13.285],
  ["M9", 135.080, 17.285],
  ["M9", 135.080, 21.285],
  ["M9", 135.080, 25.285],
  ["M9", 143.080, 63.285],
  ["M9", 143.080, 67.285],
  ["M9", 143.080, 71.285],
  ["M9", 143.080, 75.285],
  ["M9", 135.080, 63.285],
  ["M9", 135.080, 67.285],
  ["M9", 135.080, 71.285],
  ["M9", 135.080, 75.285],
  ["M9", 143.080, 113.285],
  ["M9", 143.080, 117.285],
  ["M9", 143.080, 121.285],
  ["M9", 143.080, 125.285],
  ["M9", 135.080, 113.285],
  ["M9", 135.080, 117.285],
  ["M9", 135.080, 121.285],
  ["M9", 135.080, 125.285],
  ["M9", 143.080, 163.285],
  ["M9", 143.080, 167.285],
  ["M9", 143.080, 171.285],
  ["M9", 143.080, 175.285],
  ["M9", 135.080, 163.285],
  ["M9", 135.080, 167.285],
  ["M9", 135.080, 171.285],
  ["M9", 135.080, 175.285],
  ["M9", 191.080, 13.285],
  ["M9", 191.080, 17.285],
  ["M9", 191.080, 21.285],
  ["M9", 191.080, 25.285],
  ["M9", 183.080, 13.285],
  ["M9", 183.080, 17.285],
  ["M9", 183.080, 21.285],
  ["M9", 183.080, 25.285],
  ["M9", 191.080, 63.285],
  ["M9", 191.080, 67.285],
  ["M9", 191.080, 71.285],
  ["M9", 191.080, 75.285],
  ["M9", 183.080, 63.285],
  ["M9", 183.080, 67.285],
  ["M9", 183.080, 71.285],
  ["M9", 183.080, 75.285],
  ["M9", 191.080, 113.285],
  ["M9", 191.080, 117.285],
  ["M9", 191.080, 121.285],
  ["M9", 191.080, 125.285],
  ["M9", 183.080, 113.285],
  ["M9", 183.080, 117.285],
  ["M9", 183.080, 121.285],
  ["M9", 183.080, 125.285],
  ["M9", 191.080, 163.285],
  ["M9", 191.080, 167.285],
  ["M9", 191.080, 171.285],
  ["M9", 191.080, 175.285],
  ["M9", 183.080, 163.285],
  ["M9", 183.080, 167.285],
  ["M9", 183.080, 171.285],
  ["M9", 183.080, 175.285],
  ["M9", 239.080, 13.285],
  ["M9", 239.080, 17.285],
  ["M9", 239.080, 21.285],
  ["M9", 239.080, 25.285],
  ["M9", 231.080, 13.285],
  ["M9", 231.080, 17.285],
  ["M9", 231.080, 21.285],
  ["M9", 231.080, 25.285],
  ["M9", 239.080, 63.285],
  ["M9", 239.080, 67.285],
  ["M9", 239.080, 71.285],
  ["M9", 239.080, 75.285],
  ["M9", 231.080, 63.285],
  ["M9", 231.080, 67.285],
  ["M9", 231.080, 71.285],
  ["M9", 231.080, 75.285],
  ["M9", 239.080, 113.285],
  ["M9", 239.080, 117.285],
  ["M9", 239.080, 121.285],
  ["M9", 239.080, 125.285],
  ["M9", 231.080, 113.285],
  ["M9", 231.080, 117.285],
  ["M9", 231.080, 121.285],
  ["M9", 231.080, 125.285],
  ["M9", 239.080, 163.285],
  ["M9", 239.080, 167.285],
  ["M9", 239.080, 171.285],
  ["M9", 239.080, 175.285],
  ["M9", 231.080, 163.285],
  ["M9", 231.080, 167.285],
  ["M9", 231.080, 171.285],
  ["M9", 231.080, 175.285],
  ["M9", 295.080, 13.285],
  ["M9", 295.080, 17.285],
  ["M9", 295.080, 21.285],
  ["M9", 295.080, 25.285],
  ["M9", 287.080, 13.285],
  ["M9", 287.080, 17.285],
  ["M9", 287.080, 21.285],
  ["M9", 287.080, 25.285],
  ["M9", 295.080, 63.285],
  ["M9", 295.080, 67.285],
  ["M9", 295.080, 71.285],
  ["M9", 295.080, 75.285],
  ["M9", 287.080, 63.285],
  ["M9", 287.080, 67.285],
  ["M9", 287.080, 71.285],
  ["M9", 287.080, 75.285],
  ["M9", 295.080, 113.285],
  ["M9", 295.080, 117.285],
  ["M9", 295.080, 121.285],
  ["M9", 295.080, 125.285],
  ["M9", 287.080, 113.285],
  ["M9", 287.080, 117.285],
  ["M9", 287.080, 121.285],
  ["M9", 287.080, 125.285],
  ["M9", 295.080, 163.285],
  ["M9", 295.080, 167.285],
  ["M9", 295.080, 171.285],
  ["M9", 295.080, 175.285],
  ["M9", 287.080, 163.285],
  ["M9", 287.080, 167.285],
  ["M9", 287.080, 171.285],
  ["M9", 287.080, 175.285],
  ["M9", 343.080, 13.285],
  ["M9", 343.080, 17.285],
  ["M9", 343.080, 21.285],
  ["M9", 343.080, 25.285],
  ["M9", 335.080, 13.285],
  ["M9", 335.080, 17.285],
  ["M9", 335.080, 21.285],
  ["M9", 335.080, 25.285],
  ["M9", 343.080, 63.285],
  ["M9", 343.080, 67.285],
  ["M9", 343.080, 71.285],
  ["M9", 343.080, 75.285],
  ["M9", 335.080, 63.285],
  ["M9", 335.080, 67.285],
  ["M9", 335.080, 71.285],
  ["M9", 335.080, 75.285],
  ["M9", 343.080, 113.285],
  ["M9", 343.080, 117.285],
  ["M9", 343.080, 121.285],
  ["M9", 343.080, 125.285],
  ["M9", 335.080, 113.285],
  ["M9", 335.080, 117.285],
  ["M9", 335.080, 121.285],
  ["M9", 335.080, 125.285],
  ["M9", 343.080, 163.285],
  ["M9", 343.080, 167.285],
  ["M9", 343.080, 171.285],
  ["M9", 343.080, 175.285],
  ["M9", 335.080, 163.285],
  ["M9", 335.080, 167.285],
  ["M9", 335.080, 171.285],
  ["M9", 335.080, 175.285],
  ["M9", 391.080, 13.285],
  ["M9", 391.080, 17.285],
  ["M9", 391.080, 21.285],
  ["M9", 391.080, 25.285],
  ["M9", 383.080, 13.285],
  ["M9", 383.080, 17.285],
  ["M9", 383.080, 21.285],
  ["M9", 383.080, 25.285],
  ["M9", 391.080, 63.285],
  ["M9", 391.080, 67.285],
  ["M9", 391.080, 71.285],
  ["M9", 391.080, 75.285],
  ["M9", 383.080, 63.285],
  ["M9", 383.080, 67.285],
  ["M9", 383.080, 71.285],
  ["M9", 383.080, 75.285],
  ["M9", 391.080, 113.285],
  ["M9", 391.080, 117.285],
  ["M9", 391.080, 121.285],
  ["M9", 391.080, 125.285],
  ["M9", 383.080, 113.285],
  ["M9", 383.080, 117.285],
  ["M9", 383.080, 121.285],
  ["M9", 383.080, 125.285],
  ["M9", 391.080, 163.285],
  ["M9", 391.080, 167.285],
  ["M9", 391.080, 171.285],
  ["M9", 391.080, 175.285],
  ["M9", 383.080, 163.285],
  ["M9", 383.080, 167.285],
  ["M9", 383.080, 171.285],
  ["M9", 383.080, 175.285],
  ["M9", 439.080, 13.285],
  ["M9", 439.080, 17.285],
  ["M9", 439.080, 21.285],
  ["M9", 439.080, 25.285],
  ["M9", 431.080, 13.285],
  ["M9", 431.080, 17.285],
  ["M9", 431.080, 21.285],
  ["M9", 431.080, 25.285],
  ["M9", 439.080, 63.285],
  ["M9", 439.080, 67.285],
  ["M9", 439.080, 71.285],
  ["M9", 439.080, 75.285],
  ["M9", 431.080, 63.285],
  ["M9", 431.080, 67.285],
  ["M9", 431.080, 71.285],
  ["M9", 431.080, 75.285],
  ["M9", 439.080, 113.285],
  ["M9", 439.080, 117.285],
  ["M9", 439.080, 121.285],
  ["M9", 439.080, 125.285],
  ["M9", 431.080, 113.285],
  ["M9", 431.080, 117.285],
  ["M9", 431.080, 121.285],
  ["M9", 431.080, 125.285],
  ["M9", 439.080, 163.285],
  ["M9", 439.080, 167.285],
  ["M9", 439.080, 171.285],
  ["M9", 439.080, 175.285],
  ["M9", 431.080, 163.285],
  ["M9", 431.080, 167.285],
  ["M9", 431.080, 171.285],
  ["M9", 431.080, 175.285],
  ["M9", 495.080, 13.285],
  ["M9", 495.080, 17.285],
  ["M9", 495.080, 21.285],
  ["M9", 495.080, 25.285],
  ["M9", 487.080, 13.285],
  ["M9", 487.080, 17.285],
  ["M9", 487.080, 21.285],
  ["M9", 487.080, 25.285],
  ["M9", 495.080, 63.285],
  ["M9", 495.080, 67.285],
  ["M9", 495.080, 71.285],
  ["M9", 495.080, 75.285],
  ["M9", 487.080, 63.285],
  ["M9", 487.080, 67.285],
  ["M9", 487.080, 71.285],
  ["M9", 487.080, 75.285],
  ["M9", 495.080, 113.285],
  ["M9", 495.080, 117.285],
  ["M9", 495.080, 121.285],
  ["M9", 495.080, 125.285],
  ["M9", 487.080, 113.285],
  ["M9", 487.080, 117.285],
  ["M9", 487.080, 121.285],
  ["M9", 487.080, 125.285],
  ["M9", 495.080, 163.285],
  ["M9", 495.080, 167.285],
  ["M9", 495.080, 171.285],
  ["M9", 495.080, 175.285],
  ["M9", 487.080, 163.285],
  ["M9", 487.080, 167.285],
  ["M9", 487.080, 171.285],
  ["M9", 487.080, 175.285],
  ["M9", 543.080, 13.285],
  ["M9", 543.080, 17.285],
  ["M9", 543.080, 21.285],
  ["M9", 543.080, 25.285],
  ["M9", 535.080, 13.285],
  ["M9", 535.080, 17.285],
  ["M9", 535.080, 21.285],
  ["M9", 535.080, 25.285],
  ["M9", 543.080, 63.285],
  ["M9", 543.080, 67.285],
  ["M9", 543.080, 71.285],
  ["M9", 543.080, 75.285],
  ["M9", 535.080, 63.285],
  ["M9", 535.080, 67.285],
  ["M9", 535.080, 71.285],
  ["M9", 535.080, 75.285],
  ["M9", 543.080, 113.285],
  ["M9", 543.080, 117.285],
  ["M9", 543.080, 121.285],
  ["M9", 543.080, 125.285],
  ["M9", 535.080, 113.285],
  ["M9", 535.080, 117.285],
  ["M9", 535.080, 121.285],
  ["M9", 535.080, 125.285],
  ["M9", 543.080, 163.285],
  ["M9", 543.080, 167.285],
  ["M9", 543.080, 171.285],
  ["M9", 543.080, 175.285],
  ["M9", 535.080, 163.285],
  ["M9", 535.080, 167.285],
  ["M9", 535.080, 171.285],
  ["M9", 535.080, 175.285],
  ["M9", 591.080, 13.285],
  ["M9", 591.080, 17.285],
  ["M9", 591.080, 21.285],
  ["M9", 591.080, 25.285],
  ["M9", 583.080, 13.285],
  ["M9", 583.080, 17.285],
  ["M9", 583.080, 21.285],
  ["M9", 583.080, 25.285],
  ["M9", 591.080, 63.285],
  ["M9", 591.080, 67.285],
  ["M9", 591.080, 71.285],
  ["M9", 591.080, 75.285],
  ["M9", 583.080, 63.285],
  ["M9", 583.080, 67.285],
  ["M9", 583.080, 71.285],
  ["M9", 583.080, 75.285],
  ["M9", 591.080, 113.285],
  ["M9", 591.080, 117.285],
  ["M9", 591.080, 121.285],
  ["M9", 591.080, 125.285],
  ["M9", 583.080, 113.285],
  ["M9", 583.080, 117.285],
  ["M9", 583.080, 121.285],
  ["M9", 583.080, 125.285],
  ["M9", 591.080, 163.285],
  ["M9", 591.080, 167.285],
  ["M9", 591.080, 171.285],
  ["M9", 591.080, 175.285],
  ["M9", 583.080, 163.285],
  ["M9", 583.080, 167.285],
  ["M9", 583.080, 171.285],
  ["M9", 583.080, 175.285],
  ["M9", 639.080, 13.285],
  ["M9", 639.080, 17.285],
  ["M9", 639.080, 21.285],
  ["M9", 639.080, 25.285],
  ["M9", 631.080, 13.285],
  ["M9", 631.080, 17.285],
  ["M9", 631.080, 21.285],
  ["M9", 631.080, 25.285],
  ["M9", 639.080, 63.285],
  ["M9", 639.080, 67.285],
  ["M9", 639.080, 71.285],
  ["M9", 639.080, 75.285],
  ["M9", 631.080, 63.285],
  ["M9", 631.080, 67.285],
  ["M9", 631.080, 71.285],
  ["M9", 631.080, 75.285],
  ["M9", 639.080, 113.285],
  ["M9", 639.080, 117.285],
  ["M9", 639.080, 121.285],
  ["M9", 639.080, 125.285],
  ["M9", 631.080, 113.285],
  ["M9", 631.080, 117.285],
  ["M9", 631.080, 121.285],
  ["M9", 631.080, 125.285],
  ["M9", 639.080, 163.285],
  ["M9", 639.080, 167.285],
  ["M9", 639.080, 171.285],
  ["M9", 639.080, 175.285],
  ["M9", 631.080, 163.285],
  ["M9", 631.080, 167.285],
  ["M9", 631.080, 171.285],
  ["M9", 631.080, 175.285],
  ["M9", 695.080, 13.285],
  ["M9", 695.080, 17.285],
  ["M9", 695.080, 21.285],
  ["M9", 695.080, 25.285],
  ["M9", 687.080, 13.285],
  ["M9", 687.080, 17.285],
  ["M9", 687.080, 21.285],
  ["M9", 687.080, 25.285],
  ["M9", 695.080, 63.285],
  ["M9", 695.080, 67.285],
  ["M9", 695.080, 71.285],
  ["M9", 695.080, 75.285],
  ["M9", 687.080, 63.285],
  ["M9", 687.080, 67.285],
  ["M9", 687.080, 71.285],
  ["M9", 687.080, 75.285],
  ["M9", 695.080, 113.285],
  ["M9", 695.080, 117.285],
  ["M9", 695.080, 121.285],
  ["M9", 695.080, 125.285],
  ["M9", 687.080, 113.285],
  ["M9", 687.080, 117.285],
  ["M9", 687.080, 121.285],
  ["M9", 687.080, 125.285],
  ["M9", 695.080, 163.285],
  ["M9", 695.080, 167.285],
  ["M9", 695.080, 171.285],
  ["M9", 695.080, 175.285],
  ["M9", 687.080, 163.285],
  ["M9", 687.080, 167.285],
  ["M9", 687.080, 171.285],
  ["M9", 687.080, 175.285],
  ["M9", 743.080, 13.285],
  ["M9", 743.080, 17.285],
  ["M9", 743.080, 21.285],
  ["M9", 743.080, 25.285],
  ["M9", 735.080, 13.285],
  ["M9", 735.080, 17.285],
  ["M9", 735.080, 21.285],
  ["M9", 735.080, 25.285],
  ["M9", 743.080, 63.285],
  ["M9", 743.080, 67.285],
  ["M9", 743.080, 71.285],
  ["M9", 743.080, 75.285],
  ["M9", 735.080, 63.285],
  ["M9", 735.080, 67.285],
  ["M9", 735.080, 71.285],
  ["M9", 735.080, 75.285],
  ["M9", 743.080, 113.285],
  ["M9", 743.080, 117.285],
  ["M9", 743.080, 121.285],
  ["M9", 743.080, 125.285],
  ["M9", 735.080, 113.285],
  ["M9", 735.080, 117.285],
  ["M9", 735.080, 121.285],
  ["M9", 735.080, 125.285],
  ["M9", 743.080, 163.285],
  ["M9", 743.080, 167.285],
  ["M9", 743.080, 171.285],
  ["M9", 743.080, 175.285],
  ["M9", 735.080, 163.285],
  ["M9", 735.080, 167.285],
  ["M9", 735.080, 171.285],
  ["M9", 735.080, 175.285],
]
sources.VSS = [
  ["M9", 19.080, 38.285],
  ["M9", 19.080, 42.285],
  ["M9", 19.080, 46.285],
  ["M9", 19.080, 50.285],
  ["M9", 11.080, 38.285],
  ["M9", 11.080, 42.285],
  ["M9", 11.080, 46.285],
  ["M9", 11.080, 50.285],
  ["M9", 19.080, 88.285],
  ["M9", 19.080, 92.285],
  ["M9", 19.080, 96.285],
  ["M9", 19.080, 100.285],
  ["M9", 11.080, 88.285],
  ["M9", 11.080, 92.285],
  ["M9", 11.080, 96.285],
  ["M9", 11.080, 100.285],
  ["M9", 19.080, 138.285],
  ["M9", 19.080, 142.285],
  ["M9", 19.080, 146.285],
  ["M9", 19.080, 150.285],
  ["M9", 11.080, 138.285],
  ["M9", 11.080, 142.285],
  ["M9", 11.080, 146.285],
  ["M9", 11.080, 150.285],
  ["M9", 19.080, 188.285],
  ["M9", 19.080, 192.285],
  ["M9", 19.080, 196.285],
  ["M9", 19.080, 200.285],
  ["M9", 11.080, 188.285],
  ["M9", 11.080, 192.285],
  ["M9", 11.080, 196.285],
  ["M9", 11.080, 200.285],
  ["M9", 67.080, 38.285],
  ["M9", 67.080, 42.285],
  ["M9", 67.080, 46.285],
  ["M9", 67.080, 50.285],
  ["M9", 59.080, 38.285],
  ["M9", 59.080, 42.285],
  ["M9", 59.080, 46.285],
  ["M9", 59.080, 50.285],
  ["M9", 67.080, 88.285],
  ["M9", 67.080, 92.285],
  ["M9", 67.080, 96.285],
  ["M9", 67.080, 100.285],
  ["M9", 59.080, 88.285],
  ["M9", 59.080, 92.285],
  ["M9", 59.080, 96.285],
  ["M9", 59.080, 100.285],
  ["M9", 67.080, 138.285],
  ["M9", 67.080, 142.285],
  ["M9", 67.080, 146.285],
  ["M9", 67.080, 150.285],
  ["M9", 59.080, 138.285],
  ["M9", 59.080, 142.285],
  ["M9", 59.080, 146.285],
  ["M9", 59.080, 150.285],
  ["M9", 67.080, 188.285],
  ["M9", 67.080, 192.285],
  ["M9", 67.080, 196.285],
  ["M9", 67.080, 200.285],
  ["M9", 59.080, 188.285],
  ["M9", 59.080, 192.285],
  ["M9", 59.080, 196.285],
  ["M9", 59.080, 200.285],
  ["M9", 115.080, 38.285],
  ["M9", 115.080, 42.285],
  ["M9", 115.080, 46.285],
  ["M9", 115.080, 50.285],
  ["M9", 107.080, 38.285],
  ["M9", 107.080, 42.285],
  ["M9", 107.080, 46.285],
  ["M9", 107.080, 50.285],
  ["M9", 115.080, 88.285],
  ["M9", 115.080, 92.285],
  ["M9", 115.080, 96.285],
  ["M9", 115.080, 100.285],
  ["M9", 107.080, 88.285],
  ["M9", 107.080, 92.285],
  ["M9", 107.080, 96.285],
  ["M9", 107.080, 100.285],
  ["M9", 115.080, 138.285],
  ["M9", 115.080, 142.285],
  ["M9", 115.080, 146.285],
  ["M9", 115.080, 150.285],
  ["M9", 107.080, 138.285],
  ["M9", 107.080, 142.285],
  ["M9", 107.080, 146.285],
  ["M9", 107.080, 150.285],
  ["M9", 115.080, 188.285],
  ["M9", 115.080, 192.285],
  ["M9", 115.080, 196.285],
  ["M9", 115.080, 200.285],
  ["M9", 107.080, 188.285],
  ["M9", 107.080, 192.285],
  ["M9", 107.080, 196.285],
  ["M9", 107.080, 200.285],
  ["M9", 163.080, 38.285],
  ["M9", 163.080, 42.285],
  ["M9", 163.080, 46.285],
  ["M9", 163.080, 50.285],
  ["M9", 155.080, 38.285],
  ["M9", 155.080, 42.285],
  ["M9", 155.080, 46.285],
  ["M9", 155.080, 50.285],
  ["M9", 163.080, 88.285],
  ["M9", 163.080, 92.285],
  ["M9", 163.080, 96.285],
  ["M9", 163.080, 100.285],
  ["M9", 155.080, 88.285],
  ["M9", 155.080, 92.285],
  ["M9", 155.080, 96.285],
  ["M9", 155.080, 100.285],
  ["M9", 163.080, 138.285],
  ["M9", 163.080, 142.285],
  ["M9", 163.080, 146.285],
  ["M9", 163.080, 150.285],
  ["M9", 155.080, 138.285],
  ["M9", 155.080, 142.285],
  ["M9", 155.080, 146.285],
  ["M9", 155.080, 150.285],
  ["M9", 163.080, 188.285],
  ["M9", 163.080, 192.285],
  ["M9", 163.080, 196.285],
  ["M9", 163.080, 200.285],
  ["M9", 155.080, 188.285],
  ["M9", 155.080, 192.285],
  ["M9", 155.080, 196.285],
  ["M9", 155.080, 200.285],
  ["M9", 219.080, 38.285],
  ["M9", 219.080, 42.285],
  ["M9", 219.080, 46.285],
  ["M9", 219.080, 50.285],
  ["M9", 211.080, 38.285],
  ["M9", 211.080, 42.285],
  ["M9", 211.080, 46.285],
  ["M9", 211.080, 50.285],
  ["M9", 219.080, 88.285],
  ["M9", 219.080, 92.285],
  ["M9", 219.080, 96.285],
  ["M9", 219.080, 100.285],
  ["M9", 211.080, 88.285],
  ["M9", 211.080, 92.285],
  ["M9", 211.080, 96.285],
  ["M9", 211.080, 100.285],
  ["M9", 219.080, 138.285],
  ["M9", 219.080, 142.285],
  ["M9", 219.080, 146.285],
  ["M9", 219.080, 150.285],
  ["M9", 211.080, 138.285],
  ["M9", 211.080, 142.285],
  ["M9", 211.080, 146.285],
  ["M9", 211.080, 150.285],
  ["M9", 219.080, 188.285],
  ["M9", 219.080, 192.285],
  ["M9", 219.080, 196.285],
  ["M9", 219.080, 200.285],
  ["M9", 211.080, 188.285],
  ["M9", 211.080, 192.285],
  ["M9", 211.080, 196.285],
  ["M9", 211.080, 200.285],
  ["M9", 267.080, 38.285],
  ["M9", 267.080, 42.285],
  ["M9", 267.080, 46.285],
  ["M9", 267.080, 50.285],
  ["M9", 259.080, 38.285],
  ["M9", 259.080, 42.285],
  ["M9", 259.080, 46.285],
  ["M9", 259.080, 50.285],
  ["M9", 267.080, 88.285],
  ["M9", 267.080, 92.285],
  ["M9", 267.080, 96.285],
  ["M9", 267.080, 100.285],
  ["M9", 259.080, 88.285],
  ["M9", 259.080, 92.285],
  ["M9", 259.080, 96.285],
  ["M9", 259.080, 100.285],
  ["M9", 267.080, 138.285],
  ["M9", 267.080, 142.285],
  ["M9", 267.080, 146.285],
  ["M9", 267.080, 150.285],
  ["M9", 259.080, 138.285],
  ["M9", 259.080, 142.285],
  ["M9", 259.080, 146.285],
  ["M9", 259.080, 150.285],
  ["M9", 267.080, 188.285],
  ["M9", 267.080, 192.285],
  ["M9", 267.080, 196.285],
  ["M9", 267.080, 200.285],
  ["M9", 259.080, 188.285],
  ["M9", 259.080, 192.285],
  ["M9", 259.080, 196.285],
  ["M9", 259.080, 200.285],
  ["M9", 315.080, 38.285],
  ["M9", 315.080, 42.285],
  ["M9", 315.080, 46.285],
  ["M9", 315.080, 50.285],
  ["M9", 307.080, 38.285],
  ["M9", 307.080, 42.285],
  ["M9", 307.080, 46.285],
  ["M9", 307.080, 50.285],
  ["M9", 315.080, 88.285],
  ["M9", 315.080, 92.285],
  ["M9", 315.080, 96.285],
  ["M9", 315.080, 100.285],
  ["M9", 307.080, 88.285],
  ["M9", 307.080, 92.285],
  ["M9", 307.080, 96.285],
  ["M9", 307.080, 100.285],
  ["M9", 315.080, 138.285],
  ["M9", 315.080, 142.285],
  ["M9", 315.080, 146.285],
  ["M9", 315.080, 150.285],
  ["M9", 307.080, 138.285],
  ["M9", 307.080, 142.285],
  ["M9", 307.080, 146.285],
  ["M9", 307.080, 150.285],
  ["M9", 315.080, 188.285],
  ["M9", 315.080, 192.285],
  ["M9", 315.080, 196.285],
  ["M9", 315.080, 200.285],
  ["M9", 307.080, 188.285],
  ["M9", 307.080, 192.285],
  ["M9", 307.080, 196.285],
  ["M9", 307.080, 200.285],
  ["M9", 363.080, 38.285],
  ["M9", 363.080, 42.285],
  ["M9", 363.080, 46.285],
  ["M9", 363.080, 50.285],
  ["M9", 355.080, 38.285],
  ["M9", 355.080, 42.285],
  ["M9", 355.080, 46.285],
  ["M9", 355.080, 50.285],
  ["M9", 363.080, 88.285],
  ["M9", 363.080, 92.285],
  ["M9", 363.080, 96.285],
  ["M9", 363.080, 100.285],
  ["M9", 355.080, 88.285],
  ["M9", 355.080, 92.285],
  ["M9", 355.080, 96.285],
  ["M9", 355.080, 100.285],
  ["M9", 363.080, 138.285],
  ["M9", 363.080, 142.285],
  ["M9", 363.080, 146.285],
  ["M9", 363.080, 150.285],
  ["M9", 355.080, 138.285],
  ["M9", 355.080, 142.285],
  ["M9", 355.080, 146.285],
  ["M9", 355.080, 150.285],
  ["M9", 363.080, 188.285],
  ["M9", 363.080, 192.285],
  ["M9", 363.080, 196.285],
  ["M9", 363.080, 200.285],
  ["M9", 355.080, 188.285],
  ["M9", 355.080, 192.285],
  ["M9", 355.080, 196.285],
  ["M9", 355.080, 200.285],
  ["M9", 419.080, 38.285],
  ["M9", 419.080, 42.285],
  ["M9", 419.080, 46.285],
  ["M9", 419.080, 50.285],
  ["M9", 411.080, 38.285],
  ["M9", 411.080, 42.285],
  ["M9", 411.080, 46.285],
  ["M9", 411.080, 50.285],
  ["M9", 419.080, 88.285],
  ["M9", 419.080, 92.285],
  ["M9", 419.080, 96.285],
  ["M9", 419.080, 100.285],
  ["M9", 411.080, 88.285],
  ["M9", 411.080, 92.285],
  ["M9", 411.080, 96.285],
  ["M9", 411.080, 100.285],
  ["M9", 419.080, 138.285],
  ["M9", 419.080, 142.285],
  ["M9", 419.080, 146.285],
  ["M9", 419.080, 150.285],
  ["M9", 411.080, 138.285],
  ["M9", 411.080, 142.285],
  ["M9", 411.080, 146.285],
  ["M9", 411.080, 150.285],
  ["M9", 419.080, 188.285],
  ["M9", 419.080, 192.285],
  ["M9", 419.080, 196.285],
  ["M9", 419.080, 200.285],
  ["M9", 411.080, 188.285],
  ["M9", 411.080, 192.285],
  ["M9", 411.080, 196.285],
  ["M9", 411.080, 200.285],
  ["M9", 467.080, 38.285],
  ["M9", 467.080, 42.285],
  ["M9", 467.080, 46.285],
  ["M9", 467.080, 50.285],
  ["M9", 459.080, 38.285],
  ["M9", 459.080, 42.285],
  ["M9", 459.080, 46.285],
  ["M9", 459.080, 50.285],
  ["M9", 467.080, 88.285],
  ["M9", 467.080, 92.285],
  ["M9", 467.080, 96.285],
  ["M9", 467.080, 100.285],
  ["M9", 459.080, 88.285],
  ["M9", 459.080, 92.285],
  ["M9", 459.080, 96.285],
  ["M9", 459.080, 100.285],
  ["M9", 467.080, 138.285],
  ["M9", 467.080, 142.285],
  ["M9", 467.080, 146.285],
  ["M9", 467.080, 150.285],
  ["M9", 459.080, 138.285],
  ["M9", 459.080, 142.285],
  ["M9", 459.080, 146.285],
  ["M9", 459.080, 150.285],
  ["M9", 467.080, 188.285],
  ["M9", 467.080, 192.285],
  ["M9", 467.080, 196.285],
  ["M9", 467.080, 200.285],
  ["M9", 459.080, 188.285],
  ["M9", 459.080, 192.285],
  ["M9", 459.080, 196.285],
  ["M9", 459.080, 200.285],
  ["M9", 515.080, 38.285],
  ["M9", 515.080, 42.285],
  ["M9", 515.080, 46.285],
  ["M9", 515.080, 50.285],
  ["M9", 507.080, 38.285],
  ["M9", 507.080, 42.285],
  ["M9", 507.080, 46.285],
  ["M9", 507.080, 50.285],
  ["M9", 515.080, 88.285],
  ["M9", 515.080, 92.285],
  ["M9", 515.080, 96.285],
  ["M9", 515.080, 100.285],
  ["M9", 507.080, 88.285],
  ["M9", 507.080, 92.285],
  ["M9", 507.080, 96.285],
  ["M9", 507.080, 100.285],
  ["M9", 515.080, 138.285],
  ["M9", 515.080, 142.285],
  ["M9", 515.080, 146.285],
  ["M9", 515.080, 150.285],
  ["M9", 507.080, 138.285],
  ["M9", 507.080, 142.285],
  ["M9", 507.080, 146.285],
  ["M9", 507.080, 150.285],
  ["M9", 515.080, 188.285],
  ["M9", 515.080, 192.285],
  ["M9", 515.080, 196.285],
  ["M9", 515.080, 200.285],
  ["M9", 507.080, 188.285],
  ["M9", 507.080, 192.285],
  ["M9", 507.080, 196.285],
  ["M9", 507.080, 200.285],
  ["M9", 563.080, 38.285],
  ["M9", 563.080, 42.285],
  ["M9", 563.080, 46.285],
  ["M9", 563.080, 50.285],
  ["M9", 555.080, 38.285],
  ["M9", 555.080, 42.285],
  ["M9", 555.080, 46.285],
  ["M9", 555.080, 50.285],
  ["M9", 563.080, 88.285],
  ["M9", 563.080, 92.285],
  ["M9", 563.080, 96.285],
  ["M9", 563.080, 100.285],
  ["M9", 555.080, 88.285],
  ["M9", 555.080, 92.285],
  ["M9", 555.080, 96.285],
  ["M9", 555.080, 100.285],
  ["M9", 563.080, 138.285],
  ["M9", 563.080, 142.285],
  ["M9", 563.080, 146.285],
  ["M9", 563.080, 150.285],
  ["M9", 555.080, 138.285],
  ["M9", 555.080, 142.285],
  ["M9", 555.080, 146.285],
  ["M9", 555.080, 150.285],
  ["M9", 563.080, 188.285],
  ["M9", 563.080, 192.285],
  ["M9", 563.080, 196.285],
  ["M9", 563.080, 200.285],
  ["M9", 555.080, 188.285],
  ["M9", 555.080, 192.285],
  ["M9", 555.080, 196.285],
  ["M9", 555.080, 200.285],
  ["M9", 619.080, 38.285],
  ["M9", 619.080, 42.285],
  ["M9", 619.080, 46.285],
  ["M9", 619.080, 50.285],
  ["M9", 611.080, 38.285],
  ["M9", 611.080, 42.285],
  ["M9", 611.080, 46.285],
  ["M9", 611.080, 50.285],
  ["M9", 619.080, 88.285],
  ["M9", 619.080, 92.285],
  ["M9", 619.080, 96.285],
  ["M9", 619.080, 100.285],
  ["M9", 611.080, 88.285],
  ["M9", 611.080, 92.285],
  ["M9", 611.080, 96.285],
  ["M9", 611.080, 100.285],
  ["M9", 619.080, 138.285],
  ["M9", 619.080, 142.285],
  ["M9", 619.080, 146.285],
  ["M9", 619.080, 150.285],
  ["M9", 611.080, 138.285],
  ["M9", 611.080, 142.285],
  ["M9", 611.080, 146.285],
  ["M9", 611.080, 150.285],
  ["M9", 619.080, 188.285],
  ["M9", 619.080, 192.285],
  ["M9", 619.080, 196.285],
  ["M9", 619.080, 200.285],
  ["M9", 611.080, 188.285],
  ["M9", 611.080, 192.285],
  ["M9", 611.080, 196.285],
  ["M9", 611.080, 200.285],
  ["M9", 667.080, 38.285],
  ["M9", 667.080, 42.285],
  ["M9", 667.080, 46.285],
  ["M9", 667.080, 50.285],
  ["M9", 659.080, 38.285],
  ["M9", 659.080, 42.285],
  ["M9", 659.080, 46.285],
  ["M9", 659.080, 50.285],
  ["M9", 667.080, 88.285],
  ["M9", 667.080, 92.285],
  ["M9", 667.080, 96.285],
  ["M9", 667.080, 100.285],
  ["M9", 659.080, 88.285],
  ["M9", 659.080, 92.285],
  ["M9", 659.080, 96.285],
  ["M9", 659.080, 100.285],
  ["M9", 667.080, 138.285],
  ["M9", 667.080, 142.285],
  ["M9", 667.080, 146.285],
  ["M9", 667.080, 150.285],
  ["M9", 659.080, 138.285],
  ["M9", 659.080, 142.285],
  ["M9", 659.080, 146.285],
  ["M9", 659.080, 150.285],
  ["M9", 667.080, 188.285],
  ["M9", 667.080, 192.285],
  ["M9", 667.080, 196.285],
  ["M9", 667.080, 200.285],
  ["M9", 659.080, 188.285],
  ["M9", 659.080, 192.285],
  ["M9", 659.080, 196.285],
  ["M9", 659.080, 200.285],
  ["M9", 715.080, 38.285],
  ["M9", 715.080, 42.285],
  ["M9", 715.080, 46.285],
  ["M9", 715.080, 50.285],
  ["M9", 707.080, 38.285],
  ["M9", 707.080, 42.285],
  ["M9", 707.080, 46.285],
  ["M9", 707.080, 50.285],
  ["M9", 715.080, 88.285],
  ["M9", 715.080, 92.285],
  ["M9", 715.080, 96.285],
  ["M9", 715.080, 100.285],
  ["M9", 707.080, 88.285],
  ["M9", 707.080, 92.285],
  ["M9", 707.080, 96.285],
  ["M9", 707.080, 100.285],
  ["M9", 715.080, 138.285],
  ["M9", 715.080, 142.285],
  ["M9", 715.080, 146.285],
  ["M9", 715.080, 150.285],
  ["M9", 707.080, 138.285],
  ["M9", 707.080, 142.285],
  ["M9", 707.080, 146.285],
  ["M9", 707.080, 150.285],
  ["M9", 715.080, 188.285],
  ["M9", 715.080, 192.285],
  ["M9", 715.080, 196.285],
  ["M9", 715.080, 200.285],
  ["M9", 707.080, 188.285],
  ["M9", 707.080, 192.285],
  ["M9", 707.080, 196.285],
  ["M9", 707.080, 200.285],
]
