# ------------------------------------------------------------------------------
# ite_bumps.toml : supply bump feed points, written by flow/ite/bumps.tcl
# ------------------------------------------------------------------------------

# 60 VDD and 60 VSS bumps at a 50.0 um pitch per rail, pads of 16.0 um,
# from 3_place.odb with a die of 743.904 x 212.220 um
[power]
sources.VDD = [
  ["M9", 39.080, 12.610],
  ["M9", 39.080, 16.610],
  ["M9", 39.080, 20.610],
  ["M9", 39.080, 24.610],
  ["M9", 31.080, 12.610],
  ["M9", 31.080, 16.610],
  ["M9", 31.080, 20.610],
  ["M9", 31.080, 24.610],
  ["M9", 39.080, 62.610],
  ["M9", 39.080, 66.610],
  ["M9", 39.080, 70.610],
  ["M9", 39.080, 74.610],
  ["M9", 31.080, 62.610],
  ["M9", 31.080, 66.610],
  ["M9", 31.080, 70.610],
  ["M9", 31.080, 74.610],
  ["M9", 39.080, 112.610],
  ["M9", 39.080, 116.610],
  ["M9", 39.080, 120.610],
  ["M9", 39.080, 124.610],
  ["M9", 31.080, 112.610],
  ["M9", 31.080, 116.610],
  ["M9", 31.080, 120.610],
  ["M9", 31.080, 124.610],
  ["M9", 39.080, 162.610],
  ["M9", 39.080, 166.610],
  ["M9", 39.080, 170.610],
  ["M9", 39.080, 174.610],
  ["M9", 31.080, 162.610],
  ["M9", 31.080, 166.610],
  ["M9", 31.080, 170.610],
  ["M9", 31.080, 174.610],
  ["M9", 87.080, 12.610],
  ["M9", 87.080, 16.610],
  ["M9", 87.080, 20.610],
  ["M9", 87.080, 24.610],
  ["M9", 79.080, 12.610],
  ["M9", 79.080, 16.610],
  ["M9", 79.080, 20.610],
  ["M9", 79.080, 24.610],
  ["M9", 87.080, 62.610],
  ["M9", 87.080, 66.610],
  ["M9", 87.080, 70.610],
  ["M9", 87.080, 74.610],
  ["M9", 79.080, 62.610],
  ["M9", 79.080, 66.610],
  ["M9", 79.080, 70.610],
  ["M9", 79.080, 74.610],
  ["M9", 87.080, 112.610],
  ["M9", 87.080, 116.610],
  ["M9", 87.080, 120.610],
  ["M9", 87.080, 124.610],
  ["M9", 79.080, 112.610],
  ["M9", 79.080, 116.610],
  ["M9", 79.080, 120.610],
  ["M9", 79.080, 124.610],
  ["M9", 87.080, 162.610],
  ["M9", 87.080, 166.610],
  ["M9", 87.080, 170.610],
  ["M9", 87.080, 174.610],
  ["M9", 79.080, 162.610],
  ["M9", 79.080, 166.610],
  ["M9", 79.080, 170.610],
  ["M9", 79.080, 174.610],
  ["M9", 135.080, 12.610],
  ["M9", 135.080, 16.610],
  ["M9", 135.080, 20.610],
  ["M9", 135.080, 24.610],
  ["M9", 127.080, 12.610],
  ["M9", 127.080, 16.610],
  ["M9", 127.080, 20.610],
  ["M9", 127.080, 24.610],
  ["M9", 135.080, 62.610],
  ["M9", 135.080, 66.610],
  ["M9", 135.080, 70.610],
  ["M9", 135.080, 74.610],
  ["M9", 127.080, 62.610],
  ["M9", 127.080, 66.610],
  ["M9", 127.080, 70.610],
  ["M9", 127.080, 74.610],
  ["M9", 135.080, 112.610],
  ["M9", 135.080, 116.610],
  ["M9", 135.080, 120.610],
  ["M9", 135.080, 124.610],
  ["M9", 127.080, 112.610],
  ["M9", 127.080, 116.610],
  ["M9", 127.080, 120.610],
  ["M9", 127.080, 124.610],
  ["M9", 135.080, 162.610],
  ["M9", 135.080, 166.610],
  ["M9", 135.080, 170.610],
  ["M9", 135.080, 174.610],
  ["M9", 127.080, 162.610],
  ["M9", 127.080, 166.610],
  ["M9", 127.080, 170.610],
  ["M9", 127.080, 174.610],
  ["M9", 191.080, 12.610],
  ["M9", 191.080, 16.610],
  ["M9", 191.080, 20.610],
  ["M9", 191.080, 24.610],
  ["M9", 183.080, 12.610],
  ["M9", 183.080, 16.610],
  ["M9", 183.080, 20.610],
  ["M9", 183.080, 24.610],
  ["M9", 191.080, 62.610],
  ["M9", 191.080, 66.610],
  ["M9", 191.080, 70.610],
  ["M9", 191.080, 74.610],
  ["M9", 183.080, 62.610],
  ["M9", 183.080, 66.610],
  ["M9", 183.080, 70.610],
  ["M9", 183.080, 74.610],
  ["M9", 191.080, 112.610],
  ["M9", 191.080, 116.610],
  ["M9", 191.080, 120.610],
  ["M9", 191.080, 124.610],
  ["M9", 183.080, 112.610],
  ["M9", 183.080, 116.610],
  ["M9", 183.080, 120.610],
  ["M9", 183.080, 124.610],
  ["M9", 191.080, 162.610],
  ["M9", 191.080, 166.610],
  ["M9", 191.080, 170.610],
  ["M9", 191.080, 174.610],
  ["M9", 183.080, 162.610],
  ["M9", 183.080, 166.610],
  ["M9", 183.080, 170.610],
  ["M9", 183.080, 174.610],
  ["M9", 239.080, 12.610],
  ["M9", 239.080, 16.610],
  ["M9", 239.080, 20.610],
  ["M9", 239.080, 24.610],
  ["M9", 231.080, 12.610],
  ["M9", 231.080, 16.610],
  ["M9", 231.080, 20.610],
  ["M9", 231.080, 24.610],
  ["M9", 239.080, 62.610],
  ["M9", 239.080, 66.610],
  ["M9", 239.080, 70.610],
  ["M9", 239.080, 74.610],
  ["M9", 231.080, 62.610],
  ["M9", 231.080, 66.610],
  ["M9", 231.080, 70.610],
  ["M9", 231.080, 74.610],
  ["M9", 239.080, 112.610],
  ["M9", 239.080, 116.610],
  ["M9", 239.080, 120.610],
  ["M9", 239.080, 124.610],
  ["M9", 231.080, 112.610],
  ["M9", 231.080, 116.610],
  ["M9", 231.080, 120.610],
  ["M9", 231.080, 124.610],
  ["M9", 239.080, 162.610],
  ["M9", 239.080, 166.610],
  ["M9", 239.080, 170.610],
  ["M9", 239.080, 174.610],
  ["M9", 231.080, 162.610],
  ["M9", 231.080, 166.610],
  ["M9", 231.080, 170.610],
  ["M9", 231.080, 174.610],
  ["M9", 287.080, 12.610],
  ["M9", 287.080, 16.610],
  ["M9", 287.080, 20.610],
  ["M9", 287.080, 24.610],
  ["M9", 279.080, 12.610],
  ["M9", 279.080, 16.610],
  ["M9", 279.080, 20.610],
  ["M9", 279.080, 24.610],
  ["M9", 287.080, 62.610],
  ["M9", 287.080, 66.610],
  ["M9", 287.080, 70.610],
  ["M9", 287.080, 74.610],
  ["M9", 279.080, 62.610],
  ["M9", 279.080, 66.610],
  ["M9", 279.080, 70.610],
  ["M9", 279.080, 74.610],
  ["M9", 287.080, 112.610],
  ["M9", 287.080, 116.610],
  ["M9", 287.080, 120.610],
  ["M9", 287.080, 124.610],
  ["M9", 279.080, 112.610],
  ["M9", 279.080, 116.610],
  ["M9", 279.080, 120.610],
  ["M9", 279.080, 124.610],
  ["M9", 287.080, 162.610],
  ["M9", 287.080, 166.610],
  ["M9", 287.080, 170.610],
  ["M9", 287.080, 174.610],
  ["M9", 279.080, 162.610],
  ["M9", 279.080, 166.610],
  ["M9", 279.080, 170.610],
  ["M9", 279.080, 174.610],
  ["M9", 335.080, 12.610],
  ["M9", 335.080, 16.610],
  ["M9", 335.080, 20.610],
  ["M9", 335.080, 24.610],
  ["M9", 327.080, 12.610],
  ["M9", 327.080, 16.610],
  ["M9", 327.080, 20.610],
  ["M9", 327.080, 24.610],
  ["M9", 335.080, 62.610],
  ["M9", 335.080, 66.610],
  ["M9", 335.080, 70.610],
  ["M9", 335.080, 74.610],
  ["M9", 327.080, 62.610],
  ["M9", 327.080, 66.610],
  ["M9", 327.080, 70.610],
  ["M9", 327.080, 74.610],
  ["M9", 335.080, 112.610],
  ["M9", 335.080, 116.610],
  ["M9", 335.080, 120.610],
  ["M9", 335.080, 124.610],
  ["M9", 327.080, 112.610],
  ["M9", 327.080, 116.610],
  ["M9", 327.080, 120.610],
  ["M9", 327.080, 124.610],
  ["M9", 335.080, 162.610],
  ["M9", 335.080, 166.610],
  ["M9", 335.080, 170.610],
  ["M9", 335.080, 174.610],
  ["M9", 327.080, 162.610],
  ["M9", 327.080, 166.610],
  ["M9", 327.080, 170.610],
  ["M9", 327.080, 174.610],
  ["M9", 391.080, 12.610],
  ["M9", 391.080, 16.610],
  ["M9", 391.080, 20.610],
  ["M9", 391.080, 24.610],
  ["M9", 383.080, 12.610],
  ["M9", 383.080, 16.610],
  ["M9", 383.080, 20.610],
  ["M9", 383.080, 24.610],
  ["M9", 391.080, 62.610],
  ["M9", 391.080, 66.610],
  ["M9", 391.080, 70.610],
  ["M9", 391.080, 74.610],
  ["M9", 383.080, 62.610],
  ["M9", 383.080, 66.610],
  ["M9", 383.080, 70.610],
  ["M9", 383.080, 74.610],
  ["M9", 391.080, 112.610],
  ["M9", 391.080, 116.610],
  ["M9", 391.080, 120.610],
  ["M9", 391.080, 124.610],
  ["M9", 383.080, 112.610],
  ["M9", 383.080, 116.610],
  ["M9", 383.080, 120.610],
  ["M9", 383.080, 124.610],
  ["M9", 391.080, 162.610],
  ["M9", 391.080, 166.610],
  ["M9", 391.080, 170.610],
  ["M9", 391.080, 174.610],
  ["M9", 383.080, 162.610],
  ["M9", 383.080, 166.610],
  ["M9", 383.080, 170.610],
  ["M9", 383.080, 174.610],
  ["M9", 439.080, 12.610],
  ["M9", 439.080, 16.610],
  ["M9", 439.080, 20.610],
  ["M9", 439.080, 24.610],
  ["M9", 431.080, 12.610],
  ["M9", 431.080, 16.610],
  ["M9", 431.080, 20.610],
  ["M9", 431.080, 24.610],
  ["M9", 439.080, 62.610],
  ["M9", 439.080, 66.610],
  ["M9", 439.080, 70.610],
  ["M9", 439.080, 74.610],
  ["M9", 431.080, 62.610],
  ["M9", 431.080, 66.610],
  ["M9", 431.080, 70.610],
  ["M9", 431.080, 74.610],
  ["M9", 439.080, 112.610],
  ["M9", 439.080, 116.610],
  ["M9", 439.080, 120.610],
  ["M9", 439.080, 124.610],
  ["M9", 431.080, 112.610],
  ["M9", 431.080, 116.610],
  ["M9", 431.080, 120.610],
  ["M9", 431.080, 124.610],
  ["M9", 439.080, 162.610],
  ["M9", 439.080, 166.610],
  ["M9", 439.080, 170.610],
  ["M9", 439.080, 174.610],
  ["M9", 431.080, 162.610],
  ["M9", 431.080, 166.610],
  ["M9", 431.080, 170.610],
  ["M9", 431.080, 174.610],
  ["M9", 487.080, 12.610],
  ["M9", 487.080, 16.610],
  ["M9", 487.080, 20.610],
  ["M9", 487.080, 24.610],
  ["M9", 479.080, 12.610],
  ["M9", 479.080, 16.610],
  ["M9", 479.080, 20.610],
  ["M9", 479.080, 24.610],
  ["M9", 487.080, 62.610],
  ["M9", 487.080, 66.610],
  ["M9", 487.080, 70.610],
  ["M9", 487.080, 74.610],
  ["M9", 479.080, 62.610],
  ["M9", 479.080, 66.610],
  ["M9", 479.080, 70.610],
  ["M9", 479.080, 74.610],
  ["M9", 487.080, 112.610],
  ["M9", 487.080, 116.610],
  ["M9", 487.080, 120.610],
  ["M9", 487.080, 124.610],
  ["M9", 479.080, 112.610],
  ["M9", 479.080, 116.610],
  ["M9", 479.080, 120.610],
  ["M9", 479.080, 124.610],
  ["M9", 487.080, 162.610],
  ["M9", 487.080, 166.610],
  ["M9", 487.080, 170.610],
  ["M9", 487.080, 174.610],
  ["M9", 479.080, 162.610],
  ["M9", 479.080, 166.610],
  ["M9", 479.080, 170.610],
  ["M9", 479.080, 174.610],
  ["M9", 535.080, 12.610],
  ["M9", 535.080, 16.610],
  ["M9", 535.080, 20.610],
  ["M9", 535.080, 24.610],
  ["M9", 527.080, 12.610],
  ["M9", 527.080, 16.610],
  ["M9", 527.080, 20.610],
  ["M9", 527.080, 24.610],
  ["M9", 535.080, 62.610],
  ["M9", 535.080, 66.610],
  ["M9", 535.080, 70.610],
  ["M9", 535.080, 74.610],
  ["M9", 527.080, 62.610],
  ["M9", 527.080, 66.610],
  ["M9", 527.080, 70.610],
  ["M9", 527.080, 74.610],
  ["M9", 535.080, 112.610],
  ["M9", 535.080, 116.610],
  ["M9", 535.080, 120.610],
  ["M9", 535.080, 124.610],
  ["M9", 527.080, 112.610],
  ["M9", 527.080, 116.610],
  ["M9", 527.080, 120.610],
  ["M9", 527.080, 124.610],
  ["M9", 535.080, 162.610],
  ["M9", 535.080, 166.610],
  ["M9", 535.080, 170.610],
  ["M9", 535.080, 174.610],
  ["M9", 527.080, 162.610],
  ["M9", 527.080, 166.610],
  ["M9", 527.080, 170.610],
  ["M9", 527.080, 174.610],
  ["M9", 591.080, 12.610],
  ["M9", 591.080, 16.610],
  ["M9", 591.080, 20.610],
  ["M9", 591.080, 24.610],
  ["M9", 583.080, 12.610],
  ["M9", 583.080, 16.610],
  ["M9", 583.080, 20.610],
  ["M9", 583.080, 24.610],
  ["M9", 591.080, 62.610],
  ["M9", 591.080, 66.610],
  ["M9", 591.080, 70.610],
  ["M9", 591.080, 74.610],
  ["M9", 583.080, 62.610],
  ["M9", 583.080, 66.610],
  ["M9", 583.080, 70.610],
  ["M9", 583.080, 74.610],
  ["M9", 591.080, 112.610],
  ["M9", 591.080, 116.610],
  ["M9", 591.080, 120.610],
  ["M9", 591.080, 124.610],
  ["M9", 583.080, 112.610],
  ["M9", 583.080, 116.610],
  ["M9", 583.080, 120.610],
  ["M9", 583.080, 124.610],
  ["M9", 591.080, 162.610],
  ["M9", 591.080, 166.610],
  ["M9", 591.080, 170.610],
  ["M9", 591.080, 174.610],
  ["M9", 583.080, 162.610],
  ["M9", 583.080, 166.610],
  ["M9", 583.080, 170.610],
  ["M9", 583.080, 174.610],
  ["M9", 639.080, 12.610],
  ["M9", 639.080, 16.610],
  ["M9", 639.080, 20.610],
  ["M9", 639.080, 24.610],
  ["M9", 631.080, 12.610],
  ["M9", 631.080, 16.610],
  ["M9", 631.080, 20.610],
  ["M9", 631.080, 24.610],
  ["M9", 639.080, 62.610],
  ["M9", 639.080, 66.610],
  ["M9", 639.080, 70.610],
  ["M9", 639.080, 74.610],
  ["M9", 631.080, 62.610],
  ["M9", 631.080, 66.610],
  ["M9", 631.080, 70.610],
  ["M9", 631.080, 74.610],
  ["M9", 639.080, 112.610],
  ["M9", 639.080, 116.610],
  ["M9", 639.080, 120.610],
  ["M9", 639.080, 124.610],
  ["M9", 631.080, 112.610],
  ["M9", 631.080, 116.610],
  ["M9", 631.080, 120.610],
  ["M9", 631.080, 124.610],
  ["M9", 639.080, 162.610],
  ["M9", 639.080, 166.610],
  ["M9", 639.080, 170.610],
  ["M9", 639.080, 174.610],
  ["M9", 631.080, 162.610],
  ["M9", 631.080, 166.610],
  ["M9", 631.080, 170.610],
  ["M9", 631.080, 174.610],
  ["M9", 687.080, 12.610],
  ["M9", 687.080, 16.610],
  ["M9", 687.080, 20.610],
  ["M9", 687.080, 24.610],
  ["M9", 679.080, 12.610],
  ["M9", 679.080, 16.610],
  ["M9", 679.080, 20.610],
  ["M9", 679.080, 24.610],
  ["M9", 687.080, 62.610],
  ["M9", 687.080, 66.610],
  ["M9", 687.080, 70.610],
  ["M9", 687.080, 74.610],
  ["M9", 679.080, 62.610],
  ["M9", 679.080, 66.610],
  ["M9", 679.080, 70.610],
  ["M9", 679.080, 74.610],
  ["M9", 687.080, 112.610],
  ["M9", 687.080, 116.610],
  ["M9", 687.080, 120.610],
  ["M9", 687.080, 124.610],
  ["M9", 679.080, 112.610],
  ["M9", 679.080, 116.610],
  ["M9", 679.080, 120.610],
  ["M9", 679.080, 124.610],
  ["M9", 687.080, 162.610],
  ["M9", 687.080, 166.610],
  ["M9", 687.080, 170.610],
  ["M9", 687.080, 174.610],
  ["M9", 679.080, 162.610],
  ["M9", 679.080, 166.610],
  ["M9", 679.080, 170.610],
  ["M9", 679.080, 174.610],
  ["M9", 735.080, 12.610],
  ["M9", 735.080, 16.610],
  ["M9", 735.080, 20.610],
  ["M9", 735.080, 24.610],
  ["M9", 727.080, 12.610],
  ["M9", 727.080, 16.610],
  ["M9", 727.080, 20.610],
  ["M9", 727.080, 24.610],
  ["M9", 735.080, 62.610],
  ["M9", 735.080, 66.610],
  ["M9", 735.080, 70.610],
  ["M9", 735.080, 74.610],
  ["M9", 727.080, 62.610],
  ["M9", 727.080, 66.610],
  ["M9", 727.080, 70.610],
  ["M9", 727.080, 74.610],
  ["M9", 735.080, 112.610],
  ["M9", 735.080, 116.610],
  ["M9", 735.080, 120.610],
  ["M9", 735.080, 124.610],
  ["M9", 727.080, 112.610],
  ["M9", 727.080, 116.610],
  ["M9", 727.080, 120.610],
  ["M9", 727.080, 124.610],
  ["M9", 735.080, 162.610],
  ["M9", 735.080, 166.610],
  ["M9", 735.080, 170.610],
  ["M9", 735.080, 174.610],
  ["M9", 727.080, 162.610],
  ["M9", 727.080, 166.610],
  ["M9", 727.080, 170.610],
  ["M9", 727.080, 174.610],
]
sources.VSS = [
  ["M9", 11.080, 37.610],
  ["M9", 11.080, 41.610],
  ["M9", 11.080, 45.610],
  ["M9", 11.080, 49.610],
  ["M9", 3.080, 37.610],
  ["M9", 3.080, 41.610],
  ["M9", 3.080, 45.610],
  ["M9", 3.080, 49.610],
  ["M9", 11.080, 87.610],
  ["M9", 11.080, 91.610],
  ["M9", 11.080, 95.610],
  ["M9", 11.080, 99.610],
  ["M9", 3.080, 87.610],
  ["M9", 3.080, 91.610],
  ["M9", 3.080, 95.610],
  ["M9", 3.080, 99.610],
  ["M9", 11.080, 137.610],
  ["M9", 11.080, 141.610],
  ["M9", 11.080, 145.610],
  ["M9", 11.080, 149.610],
  ["M9", 3.080, 137.610],
  ["M9", 3.080, 141.610],
  ["M9", 3.080, 145.610],
  ["M9", 3.080, 149.610],
  ["M9", 11.080, 187.610],
  ["M9", 11.080, 191.610],
  ["M9", 11.080, 195.610],
  ["M9", 11.080, 199.610],
  ["M9", 3.080, 187.610],
  ["M9", 3.080, 191.610],
  ["M9", 3.080, 195.610],
  ["M9", 3.080, 199.610],
  ["M9", 67.080, 37.610],
  ["M9", 67.080, 41.610],
  ["M9", 67.080, 45.610],
  ["M9", 67.080, 49.610],
  ["M9", 59.080, 37.610],
  ["M9", 59.080, 41.610],
  ["M9", 59.080, 45.610],
  ["M9", 59.080, 49.610],
  ["M9", 67.080, 87.610],
  ["M9", 67.080, 91.610],
  ["M9", 67.080, 95.610],
  ["M9", 67.080, 99.610],
  ["M9", 59.080, 87.610],
  ["M9", 59.080, 91.610],
  ["M9", 59.080, 95.610],
  ["M9", 59.080, 99.610],
  ["M9", 67.080, 137.610],
  ["M9", 67.080, 141.610],
  ["M9", 67.080, 145.610],
  ["M9", 67.080, 149.610],
  ["M9", 59.080, 137.610],
  ["M9", 59.080, 141.610],
  ["M9", 59.080, 145.610],
  ["M9", 59.080, 149.610],
  ["M9", 67.080, 187.610],
  ["M9", 67.080, 191.610],
  ["M9", 67.080, 195.610],
  ["M9", 67.080, 199.610],
  ["M9", 59.080, 187.610],
  ["M9", 59.080, 191.610],
  ["M9", 59.080, 195.610],
  ["M9", 59.080, 199.610],
  ["M9", 115.080, 37.610],
  ["M9", 115.080, 41.610],
  ["M9", 115.080, 45.610],
  ["M9", 115.080, 49.610],
  ["M9", 107.080, 37.610],
  ["M9", 107.080, 41.610],
  ["M9", 107.080, 45.610],
  ["M9", 107.080, 49.610],
  ["M9", 115.080, 87.610],
  ["M9", 115.080, 91.610],
  ["M9", 115.080, 95.610],
  ["M9", 115.080, 99.610],
  ["M9", 107.080, 87.610],
  ["M9", 107.080, 91.610],
  ["M9", 107.080, 95.610],
  ["M9", 107.080, 99.610],
  ["M9", 115.080, 137.610],
  ["M9", 115.080, 141.610],
  ["M9", 115.080, 145.610],
  ["M9", 115.080, 149.610],
  ["M9", 107.080, 137.610],
  ["M9", 107.080, 141.610],
  ["M9", 107.080, 145.610],
  ["M9", 107.080, 149.610],
  ["M9", 115.080, 187.610],
  ["M9", 115.080, 191.610],
  ["M9", 115.080, 195.610],
  ["M9", 115.080, 199.610],
  ["M9", 107.080, 187.610],
  ["M9", 107.080, 191.610],
  ["M9", 107.080, 195.610],
  ["M9", 107.080, 199.610],
  ["M9", 163.080, 37.610],
  ["M9", 163.080, 41.610],
  ["M9", 163.080, 45.610],
  ["M9", 163.080, 49.610],
  ["M9", 155.080, 37.610],
  ["M9", 155.080, 41.610],
  ["M9", 155.080, 45.610],
  ["M9", 155.080, 49.610],
  ["M9", 163.080, 87.610],
  ["M9", 163.080, 91.610],
  ["M9", 163.080, 95.610],
  ["M9", 163.080, 99.610],
  ["M9", 155.080, 87.610],
  ["M9", 155.080, 91.610],
  ["M9", 155.080, 95.610],
  ["M9", 155.080, 99.610],
  ["M9", 163.080, 137.610],
  ["M9", 163.080, 141.610],
  ["M9", 163.080, 145.610],
  ["M9", 163.080, 149.610],
  ["M9", 155.080, 137.610],
  ["M9", 155.080, 141.610],
  ["M9", 155.080, 145.610],
  ["M9", 155.080, 149.610],
  ["M9", 163.080, 187.610],
  ["M9", 163.080, 191.610],
  ["M9", 163.080, 195.610],
  ["M9", 163.080, 199.610],
  ["M9", 155.080, 187.610],
  ["M9", 155.080, 191.610],
  ["M9", 155.080, 195.610],
  ["M9", 155.080, 199.610],
  ["M9", 211.080, 37.610],
  ["M9", 211.080, 41.610],
  ["M9", 211.080, 45.610],
  ["M9", 211.080, 49.610],
  ["M9", 203.080, 37.610],
  ["M9", 203.080, 41.610],
  ["M9", 203.080, 45.610],
  ["M9", 203.080, 49.610],
  ["M9", 211.080, 87.610],
  ["M9", 211.080, 91.610],
  ["M9", 211.080, 95.610],
  ["M9", 211.080, 99.610],
  ["M9", 203.080, 87.610],
  ["M9", 203.080, 91.610],
  ["M9", 203.080, 95.610],
  ["M9", 203.080, 99.610],
  ["M9", 211.080, 137.610],
  ["M9", 211.080, 141.610],
  ["M9", 211.080, 145.610],
  ["M9", 211.080, 149.610],
  ["M9", 203.080, 137.610],
  ["M9", 203.080, 141.610],
  ["M9", 203.080, 145.610],
  ["M9", 203.080, 149.610],
  ["M9", 211.080, 187.610],
  ["M9", 211.080, 191.610],
  ["M9", 211.080, 195.610],
  ["M9", 211.080, 199.610],
  ["M9", 203.080, 187.610],
  ["M9", 203.080, 191.610],
  ["M9", 203.080, 195.610],
  ["M9", 203.080, 199.610],
  ["M9", 267.080, 37.610],
  ["M9", 267.080, 41.610],
  ["M9", 267.080, 45.610],
  ["M9", 267.080, 49.610],
  ["M9", 259.080, 37.610],
  ["M9", 259.080, 41.610],
  ["M9", 259.080, 45.610],
  ["M9", 259.080, 49.610],
  ["M9", 267.080, 87.610],
  ["M9", 267.080, 91.610],
  ["M9", 267.080, 95.610],
  ["M9", 267.080, 99.610],
  ["M9", 259.080, 87.610],
  ["M9", 259.080, 91.610],
  ["M9", 259.080, 95.610],
  ["M9", 259.080, 99.610],
  ["M9", 267.080, 137.610],
  ["M9", 267.080, 141.610],
  ["M9", 267.080, 145.610],
  ["M9", 267.080, 149.610],
  ["M9", 259.080, 137.610],
  ["M9", 259.080, 141.610],
  ["M9", 259.080, 145.610],
  ["M9", 259.080, 149.610],
  ["M9", 267.080, 187.610],
  ["M9", 267.080, 191.610],
  ["M9", 267.080, 195.610],
  ["M9", 267.080, 199.610],
  ["M9", 259.080, 187.610],
  ["M9", 259.080, 191.610],
  ["M9", 259.080, 195.610],
  ["M9", 259.080, 199.610],
  ["M9", 315.080, 37.610],
  ["M9", 315.080, 41.610],
  ["M9", 315.080, 45.610],
  ["M9", 315.080, 49.610],
  ["M9", 307.080, 37.610],
  ["M9", 307.080, 41.610],
  ["M9", 307.080, 45.610],
  ["M9", 307.080, 49.610],
  ["M9", 315.080, 87.610],
  ["M9", 315.080, 91.610],
  ["M9", 315.080, 95.610],
  ["M9", 315.080, 99.610],
  ["M9", 307.080, 87.610],
  ["M9", 307.080, 91.610],
  ["M9", 307.080, 95.610],
  ["M9", 307.080, 99.610],
  ["M9", 315.080, 137.610],
  ["M9", 315.080, 141.610],
  ["M9", 315.080, 145.610],
  ["M9", 315.080, 149.610],
  ["M9", 307.080, 137.610],
  ["M9", 307.080, 141.610],
  ["M9", 307.080, 145.610],
  ["M9", 307.080, 149.610],
  ["M9", 315.080, 187.610],
  ["M9", 315.080, 191.610],
  ["M9", 315.080, 195.610],
  ["M9", 315.080, 199.610],
  ["M9", 307.080, 187.610],
  ["M9", 307.080, 191.610],
  ["M9", 307.080, 195.610],
  ["M9", 307.080, 199.610],
  ["M9", 363.080, 37.610],
  ["M9", 363.080, 41.610],
  ["M9", 363.080, 45.610],
  ["M9", 363.080, 49.610],
  ["M9", 355.080, 37.610],
  ["M9", 355.080, 41.610],
  ["M9", 355.080, 45.610],
  ["M9", 355.080, 49.610],
  ["M9", 363.080, 87.610],
  ["M9", 363.080, 91.610],
  ["M9", 363.080, 95.610],
  ["M9", 363.080, 99.610],
  ["M9", 355.080, 87.610],
  ["M9", 355.080, 91.610],
  ["M9", 355.080, 95.610],
  ["M9", 355.080, 99.610],
  ["M9", 363.080, 137.610],
  ["M9", 363.080, 141.610],
  ["M9", 363.080, 145.610],
  ["M9", 363.080, 149.610],
  ["M9", 355.080, 137.610],
  ["M9", 355.080, 141.610],
  ["M9", 355.080, 145.610],
  ["M9", 355.080, 149.610],
  ["M9", 363.080, 187.610],
  ["M9", 363.080, 191.610],
  ["M9", 363.080, 195.610],
  ["M9", 363.080, 199.610],
  ["M9", 355.080, 187.610],
  ["M9", 355.080, 191.610],
  ["M9", 355.080, 195.610],
  ["M9", 355.080, 199.610],
  ["M9", 411.080, 37.610],
  ["M9", 411.080, 41.610],
  ["M9", 411.080, 45.610],
  ["M9", 411.080, 49.610],
  ["M9", 403.080, 37.610],
  ["M9", 403.080, 41.610],
  ["M9", 403.080, 45.610],
  ["M9", 403.080, 49.610],
  ["M9", 411.080, 87.610],
  ["M9", 411.080, 91.610],
  ["M9", 411.080, 95.610],
  ["M9", 411.080, 99.610],
  ["M9", 403.080, 87.610],
  ["M9", 403.080, 91.610],
  ["M9", 403.080, 95.610],
  ["M9", 403.080, 99.610],
  ["M9", 411.080, 137.610],
  ["M9", 411.080, 141.610],
  ["M9", 411.080, 145.610],
  ["M9", 411.080, 149.610],
  ["M9", 403.080, 137.610],
  ["M9", 403.080, 141.610],
  ["M9", 403.080, 145.610],
  ["M9", 403.080, 149.610],
  ["M9", 411.080, 187.610],
  ["M9", 411.080, 191.610],
  ["M9", 411.080, 195.610],
  ["M9", 411.080, 199.610],
  ["M9", 403.080, 187.610],
  ["M9", 403.080, 191.610],
  ["M9", 403.080, 195.610],
  ["M9", 403.080, 199.610],
  ["M9", 467.080, 37.610],
  ["M9", 467.080, 41.610],
  ["M9", 467.080, 45.610],
  ["M9", 467.080, 49.610],
  ["M9", 459.080, 37.610],
  ["M9", 459.080, 41.610],
  ["M9", 459.080, 45.610],
  ["M9", 459.080, 49.610],
  ["M9", 467.080, 87.610],
  ["M9", 467.080, 91.610],
  ["M9", 467.080, 95.610],
  ["M9", 467.080, 99.610],
  ["M9", 459.080, 87.610],
  ["M9", 459.080, 91.610],
  ["M9", 459.080, 95.610],
  ["M9", 459.080, 99.610],
  ["M9", 467.080, 137.610],
  ["M9", 467.080, 141.610],
  ["M9", 467.080, 145.610],
  ["M9", 467.080, 149.610],
  ["M9", 459.080, 137.610],
  ["M9", 459.080, 141.610],
  ["M9", 459.080, 145.610],
  ["M9", 459.080, 149.610],
  ["M9", 467.080, 187.610],
  ["M9", 467.080, 191.610],
  ["M9", 467.080, 195.610],
  ["M9", 467.080, 199.610],
  ["M9", 459.080, 187.610],
  ["M9", 459.080, 191.610],
  ["M9", 459.080, 195.610],
  ["M9", 459.080, 199.610],
  ["M9", 515.080, 37.610],
  ["M9", 515.080, 41.610],
  ["M9", 515.080, 45.610],
  ["M9", 515.080, 49.610],
  ["M9", 507.080, 37.610],
  ["M9", 507.080, 41.610],
  ["M9", 507.080, 45.610],
  ["M9", 507.080, 49.610],
  ["M9", 515.080, 87.610],
  ["M9", 515.080, 91.610],
  ["M9", 515.080, 95.610],
  ["M9", 515.080, 99.610],
  ["M9", 507.080, 87.610],
  ["M9", 507.080, 91.610],
  ["M9", 507.080, 95.610],
  ["M9", 507.080, 99.610],
  ["M9", 515.080, 137.610],
  ["M9", 515.080, 141.610],
  ["M9", 515.080, 145.610],
  ["M9", 515.080, 149.610],
  ["M9", 507.080, 137.610],
  ["M9", 507.080, 141.610],
  ["M9", 507.080, 145.610],
  ["M9", 507.080, 149.610],
  ["M9", 515.080, 187.610],
  ["M9", 515.080, 191.610],
  ["M9", 515.080, 195.610],
  ["M9", 515.080, 199.610],
  ["M9", 507.080, 187.610],
  ["M9", 507.080, 191.610],
  ["M9", 507.080, 195.610],
  ["M9", 507.080, 199.610],
  ["M9", 563.080, 37.610],
  ["M9", 563.080, 41.610],
  ["M9", 563.080, 45.610],
  ["M9", 563.080, 49.610],
  ["M9", 555.080, 37.610],
  ["M9", 555.080, 41.610],
  ["M9", 555.080, 45.610],
  ["M9", 555.080, 49.610],
  ["M9", 563.080, 87.610],
  ["M9", 563.080, 91.610],
  ["M9", 563.080, 95.610],
  ["M9", 563.080, 99.610],
  ["M9", 555.080, 87.610],
  ["M9", 555.080, 91.610],
  ["M9", 555.080, 95.610],
  ["M9", 555.080, 99.610],
  ["M9", 563.080, 137.610],
  ["M9", 563.080, 141.610],
  ["M9", 563.080, 145.610],
  ["M9", 563.080, 149.610],
  ["M9", 555.080, 137.610],
  ["M9", 555.080, 141.610],
  ["M9", 555.080, 145.610],
  ["M9", 555.080, 149.610],
  ["M9", 563.080, 187.610],
  ["M9", 563.080, 191.610],
  ["M9", 563.080, 195.610],
  ["M9", 563.080, 199.610],
  ["M9", 555.080, 187.610],
  ["M9", 555.080, 191.610],
  ["M9", 555.080, 195.610],
  ["M9", 555.080, 199.610],
  ["M9", 611.080, 37.610],
  ["M9", 611.080, 41.610],
  ["M9", 611.080, 45.610],
  ["M9", 611.080, 49.610],
  ["M9", 603.080, 37.610],
  ["M9", 603.080, 41.610],
  ["M9", 603.080, 45.610],
  ["M9", 603.080, 49.610],
  ["M9", 611.080, 87.610],
  ["M9", 611.080, 91.610],
  ["M9", 611.080, 95.610],
  ["M9", 611.080, 99.610],
  ["M9", 603.080, 87.610],
  ["M9", 603.080, 91.610],
  ["M9", 603.080, 95.610],
  ["M9", 603.080, 99.610],
  ["M9", 611.080, 137.610],
  ["M9", 611.080, 141.610],
  ["M9", 611.080, 145.610],
  ["M9", 611.080, 149.610],
  ["M9", 603.080, 137.610],
  ["M9", 603.080, 141.610],
  ["M9", 603.080, 145.610],
  ["M9", 603.080, 149.610],
  ["M9", 611.080, 187.610],
  ["M9", 611.080, 191.610],
  ["M9", 611.080, 195.610],
  ["M9", 611.080, 199.610],
  ["M9", 603.080, 187.610],
  ["M9", 603.080, 191.610],
  ["M9", 603.080, 195.610],
  ["M9", 603.080, 199.610],
  ["M9", 667.080, 37.610],
  ["M9", 667.080, 41.610],
  ["M9", 667.080, 45.610],
  ["M9", 667.080, 49.610],
  ["M9", 659.080, 37.610],
  ["M9", 659.080, 41.610],
  ["M9", 659.080, 45.610],
  ["M9", 659.080, 49.610],
  ["M9", 667.080, 87.610],
  ["M9", 667.080, 91.610],
  ["M9", 667.080, 95.610],
  ["M9", 667.080, 99.610],
  ["M9", 659.080, 87.610],
  ["M9", 659.080, 91.610],
  ["M9", 659.080, 95.610],
  ["M9", 659.080, 99.610],
  ["M9", 667.080, 137.610],
  ["M9", 667.080, 141.610],
  ["M9", 667.080, 145.610],
  ["M9", 667.080, 149.610],
  ["M9", 659.080, 137.610],
  ["M9", 659.080, 141.610],
  ["M9", 659.080, 145.610],
  ["M9", 659.080, 149.610],
  ["M9", 667.080, 187.610],
  ["M9", 667.080, 191.610],
  ["M9", 667.080, 195.610],
  ["M9", 667.080, 199.610],
  ["M9", 659.080, 187.610],
  ["M9", 659.080, 191.610],
  ["M9", 659.080, 195.610],
  ["M9", 659.080, 199.610],
  ["M9", 715.080, 37.610],
  ["M9", 715.080, 41.610],
  ["M9", 715.080, 45.610],
  ["M9", 715.080, 49.610],
  ["M9", 707.080, 37.610],
  ["M9", 707.080, 41.610],
  ["M9", 707.080, 45.610],
  ["M9", 707.080, 49.610],
  ["M9", 715.080, 87.610],
  ["M9", 715.080, 91.610],
  ["M9", 715.080, 95.610],
  ["M9", 715.080, 99.610],
  ["M9", 707.080, 87.610],
  ["M9", 707.080, 91.610],
  ["M9", 707.080, 95.610],
  ["M9", 707.080, 99.610],
  ["M9", 715.080, 137.610],
  ["M9", 715.080, 141.610],
  ["M9", 715.080, 145.610],
  ["M9", 715.080, 149.610],
  ["M9", 707.080, 137.610],
  ["M9", 707.080, 141.610],
  ["M9", 707.080, 145.610],
  ["M9", 707.080, 149.610],
  ["M9", 715.080, 187.610],
  ["M9", 715.080, 191.610],
  ["M9", 715.080, 195.610],
  ["M9", 715.080, 199.610],
  ["M9", 707.080, 187.610],
  ["M9", 707.080, 191.610],
  ["M9", 707.080, 195.610],
  ["M9", 707.080, 199.610],
]
