# written by scripts/bumps.tcl from the power grid
[power]
sources.VDD = [
  ["M9", 21.712, 13.000],
  ["M9", 21.712, 20.000],
  ["M9", 21.712, 27.000],
  ["M9", 15.312, 13.000],
  ["M9", 15.312, 20.000],
  ["M9", 15.312, 27.000],
  ["M9", 21.712, 53.000],
  ["M9", 21.712, 60.000],
  ["M9", 21.712, 67.000],
  ["M9", 15.312, 53.000],
  ["M9", 15.312, 60.000],
  ["M9", 15.312, 67.000],
  ["M9", 21.712, 93.000],
  ["M9", 21.712, 100.000],
  ["M9", 21.712, 107.000],
  ["M9", 15.312, 93.000],
  ["M9", 15.312, 100.000],
  ["M9", 15.312, 107.000],
  ["M9", 21.712, 133.000],
  ["M9", 21.712, 140.000],
  ["M9", 21.712, 147.000],
  ["M9", 15.312, 133.000],
  ["M9", 15.312, 140.000],
  ["M9", 15.312, 147.000],
  ["M9", 21.712, 173.000],
  ["M9", 21.712, 180.000],
  ["M9", 21.712, 187.000],
  ["M9", 15.312, 173.000],
  ["M9", 15.312, 180.000],
  ["M9", 15.312, 187.000],
  ["M9", 21.712, 213.000],
  ["M9", 21.712, 220.000],
  ["M9", 21.712, 227.000],
  ["M9", 15.312, 213.000],
  ["M9", 15.312, 220.000],
  ["M9", 15.312, 227.000],
  ["M9", 66.512, 13.000],
  ["M9", 66.512, 20.000],
  ["M9", 66.512, 27.000],
  ["M9", 60.112, 13.000],
  ["M9", 60.112, 20.000],
  ["M9", 60.112, 27.000],
  ["M9", 53.712, 13.000],
  ["M9", 53.712, 20.000],
  ["M9", 53.712, 27.000],
  ["M9", 66.512, 53.000],
  ["M9", 66.512, 60.000],
  ["M9", 66.512, 67.000],
  ["M9", 60.112, 53.000],
  ["M9", 60.112, 60.000],
  ["M9", 60.112, 67.000],
  ["M9", 53.712, 53.000],
  ["M9", 53.712, 60.000],
  ["M9", 53.712, 67.000],
  ["M9", 66.512, 93.000],
  ["M9", 66.512, 100.000],
  ["M9", 66.512, 107.000],
  ["M9", 60.112, 93.000],
  ["M9", 60.112, 100.000],
  ["M9", 60.112, 107.000],
  ["M9", 53.712, 93.000],
  ["M9", 53.712, 100.000],
  ["M9", 53.712, 107.000],
  ["M9", 66.512, 133.000],
  ["M9", 66.512, 140.000],
  ["M9", 66.512, 147.000],
  ["M9", 60.112, 133.000],
  ["M9", 60.112, 140.000],
  ["M9", 60.112, 147.000],
  ["M9", 53.712, 133.000],
  ["M9", 53.712, 140.000],
  ["M9", 53.712, 147.000],
  ["M9", 66.512, 173.000],
  ["M9", 66.512, 180.000],
  ["M9", 66.512, 187.000],
  ["M9", 60.112, 173.000],
  ["M9", 60.112, 180.000],
  ["M9", 60.112, 187.000],
  ["M9", 53.712, 173.000],
  ["M9", 53.712, 180.000],
  ["M9", 53.712, 187.000],
  ["M9", 66.512, 213.000],
  ["M9", 66.512, 220.000],
  ["M9", 66.512, 227.000],
  ["M9", 60.112, 213.000],
  ["M9", 60.112, 220.000],
  ["M9", 60.112, 227.000],
  ["M9", 53.712, 213.000],
  ["M9", 53.712, 220.000],
  ["M9", 53.712, 227.000],
  ["M9", 104.912, 13.000],
  ["M9", 104.912, 20.000],
  ["M9", 104.912, 27.000],
  ["M9", 98.512, 13.000],
  ["M9", 98.512, 20.000],
  ["M9", 98.512, 27.000],
  ["M9", 92.112, 13.000],
  ["M9", 92.112, 20.000],
  ["M9", 92.112, 27.000],
  ["M9", 104.912, 53.000],
  ["M9", 104.912, 60.000],
  ["M9", 104.912, 67.000],
  ["M9", 98.512, 53.000],
  ["M9", 98.512, 60.000],
  ["M9", 98.512, 67.000],
  ["M9", 92.112, 53.000],
  ["M9", 92.112, 60.000],
  ["M9", 92.112, 67.000],
  ["M9", 104.912, 93.000],
  ["M9", 104.912, 100.000],
  ["M9", 104.912, 107.000],
  ["M9", 98.512, 93.000],
  ["M9", 98.512, 100.000],
  ["M9", 98.512, 107.000],
  ["M9", 92.112, 93.000],
  ["M9", 92.112, 100.000],
  ["M9", 92.112, 107.000],
  ["M9", 104.912, 133.000],
  ["M9", 104.912, 140.000],
  ["M9", 104.912, 147.000],
  ["M9", 98.512, 133.000],
  ["M9", 98.512, 140.000],
  ["M9", 98.512, 147.000],
  ["M9", 92.112, 133.000],
  ["M9", 92.112, 140.000],
  ["M9", 92.112, 147.000],
  ["M9", 104.912, 173.000],
  ["M9", 104.912, 180.000],
  ["M9", 104.912, 187.000],
  ["M9", 98.512, 173.000],
  ["M9", 98.512, 180.000],
  ["M9", 98.512, 187.000],
  ["M9", 92.112, 173.000],
  ["M9", 92.112, 180.000],
  ["M9", 92.112, 187.000],
  ["M9", 104.912, 213.000],
  ["M9", 104.912, 220.000],
  ["M9", 104.912, 227.000],
  ["M9", 98.512, 213.000],
  ["M9", 98.512, 220.000],
  ["M9", 98.512, 227.000],
  ["M9", 92.112, 213.000],
  ["M9", 92.112, 220.000],
  ["M9", 92.112, 227.000],
  ["M9", 143.312, 13.000],
  ["M9", 143.312, 20.000],
  ["M9", 143.312, 27.000],
  ["M9", 136.912, 13.000],
  ["M9", 136.912, 20.000],
  ["M9", 136.912, 27.000],
  ["M9", 143.312, 53.000],
  ["M9", 143.312, 60.000],
  ["M9", 143.312, 67.000],
  ["M9", 136.912, 53.000],
  ["M9", 136.912, 60.000],
  ["M9", 136.912, 67.000],
  ["M9", 143.312, 93.000],
  ["M9", 143.312, 100.000],
  ["M9", 143.312, 107.000],
  ["M9", 136.912, 93.000],
  ["M9", 136.912, 100.000],
  ["M9", 136.912, 107.000],
  ["M9", 143.312, 133.000],
  ["M9", 143.312, 140.000],
  ["M9", 143.312, 147.000],
  ["M9", 136.912, 133.000],
  ["M9", 136.912, 140.000],
  ["M9", 136.912, 147.000],
  ["M9", 143.312, 173.000],
  ["M9", 143.312, 180.000],
  ["M9", 143.312, 187.000],
  ["M9", 136.912, 173.000],
  ["M9", 136.912, 180.000],
  ["M9", 136.912, 187.000],
  ["M9", 143.312, 213.000],
  ["M9", 143.312, 220.000],
  ["M9", 143.312, 227.000],
  ["M9", 136.912, 213.000],
  ["M9", 136.912, 220.000],
  ["M9", 136.912, 227.000],
  ["M9", 181.712, 13.000],
  ["M9", 181.712, 20.000],
  ["M9", 181.712, 27.000],
  ["M9", 175.312, 13.000],
  ["M9", 175.312, 20.000],
  ["M9", 175.312, 27.000],
  ["M9", 181.712, 53.000],
  ["M9", 181.712, 60.000],
  ["M9", 181.712, 67.000],
  ["M9", 175.312, 53.000],
  ["M9", 175.312, 60.000],
  ["M9", 175.312, 67.000],
  ["M9", 181.712, 93.000],
  ["M9", 181.712, 100.000],
  ["M9", 181.712, 107.000],
  ["M9", 175.312, 93.000],
  ["M9", 175.312, 100.000],
  ["M9", 175.312, 107.000],
  ["M9", 181.712, 133.000],
  ["M9", 181.712, 140.000],
  ["M9", 181.712, 147.000],
  ["M9", 175.312, 133.000],
  ["M9", 175.312, 140.000],
  ["M9", 175.312, 147.000],
  ["M9", 181.712, 173.000],
  ["M9", 181.712, 180.000],
  ["M9", 181.712, 187.000],
  ["M9", 175.312, 173.000],
  ["M9", 175.312, 180.000],
  ["M9", 175.312, 187.000],
  ["M9", 181.712, 213.000],
  ["M9", 181.712, 220.000],
  ["M9", 181.712, 227.000],
  ["M9", 175.312, 213.000],
  ["M9", 175.312, 220.000],
  ["M9", 175.312, 227.000],
  ["M9", 226.512, 13.000],
  ["M9", 226.512, 20.000],
  ["M9", 226.512, 27.000],
  ["M9", 220.112, 13.000],
  ["M9", 220.112, 20.000],
  ["M9", 220.112, 27.000],
  ["M9", 213.712, 13.000],
  ["M9", 213.712, 20.000],
  ["M9", 213.712, 27.000],
  ["M9", 226.512, 53.000],
  ["M9", 226.512, 60.000],
  ["M9", 226.512, 67.000],
  ["M9", 220.112, 53.000],
  ["M9", 220.112, 60.000],
  ["M9", 220.112, 67.000],
  ["M9", 213.712, 53.000],
  ["M9", 213.712, 60.000],
  ["M9", 213.712, 67.000],
  ["M9", 226.512, 93.000],
  ["M9", 226.512, 100.000],
  ["M9", 226.512, 107.000],
  ["M9", 220.112, 93.000],
  ["M9", 220.112, 100.000],
  ["M9", 220.112, 107.000],
  ["M9", 213.712, 93.000],
  ["M9", 213.712, 100.000],
  ["M9", 213.712, 107.000],
  ["M9", 226.512, 133.000],
  ["M9", 226.512, 140.000],
  ["M9", 226.512, 147.000],
  ["M9", 220.112, 133.000],
  ["M9", 220.112, 140.000],
  ["M9", 220.112, 147.000],
  ["M9", 213.712, 133.000],
  ["M9", 213.712, 140.000],
  ["M9", 213.712, 147.000],
  ["M9", 226.512, 173.000],
  ["M9", 226.512, 180.000],
  ["M9", 226.512, 187.000],
  ["M9", 220.112, 173.000],
  ["M9", 220.112, 180.000],
  ["M9", 220.112, 187.000],
  ["M9", 213.712, 173.000],
  ["M9", 213.712, 180.000],
  ["M9", 213.712, 187.000],
  ["M9", 226.512, 213.000],
  ["M9", 226.512, 220.000],
  ["M9", 226.512, 227.000],
  ["M9", 220.112, 213.000],
  ["M9", 220.112, 220.000],
  ["M9", 220.112, 227.000],
  ["M9", 213.712, 213.000],
  ["M9", 213.712, 220.000],
  ["M9", 213.712, 227.000],
  ["M9", 264.912, 13.000],
  ["M9", 264.912, 20.000],
  ["M9", 264.912, 27.000],
  ["M9", 258.512, 13.000],
  ["M9", 258.512, 20.000],
  ["M9", 258.512, 27.000],
  ["M9", 252.112, 13.000],
  ["M9", 252.112, 20.000],
  ["M9", 252.112, 27.000],
  ["M9", 264.912, 53.000],
  ["M9", 264.912, 60.000],
  ["M9", 264.912, 67.000],
  ["M9", 258.512, 53.000],
  ["M9", 258.512, 60.000],
  ["M9", 258.512, 67.000],
  ["M9", 252.112, 53.000],
  ["M9", 252.112, 60.000],
  ["M9", 252.112, 67.000],
  ["M9", 264.912, 93.000],
  ["M9", 264.912, 100.000],
  ["M9", 264.912, 107.000],
  ["M9", 258.512, 93.000],
  ["M9", 258.512, 100.000],
  ["M9", 258.512, 107.000],
  ["M9", 252.112, 93.000],
  ["M9", 252.112, 100.000],
  ["M9", 252.112, 107.000],
  ["M9", 264.912, 133.000],
  ["M9", 264.912, 140.000],
  ["M9", 264.912, 147.000],
  ["M9", 258.512, 133.000],
  ["M9", 258.512, 140.000],
  ["M9", 258.512, 147.000],
  ["M9", 252.112, 133.000],
  ["M9", 252.112, 140.000],
  ["M9", 252.112, 147.000],
  ["M9", 264.912, 173.000],
  ["M9", 264.912, 180.000],
  ["M9", 264.912, 187.000],
  ["M9", 258.512, 173.000],
  ["M9", 258.512, 180.000],
  ["M9", 258.512, 187.000],
  ["M9", 252.112, 173.000],
  ["M9", 252.112, 180.000],
  ["M9", 252.112, 187.000],
  ["M9", 264.912, 213.000],
  ["M9", 264.912, 220.000],
  ["M9", 264.912, 227.000],
  ["M9", 258.512, 213.000],
  ["M9", 258.512, 220.000],
  ["M9", 258.512, 227.000],
  ["M9", 252.112, 213.000],
  ["M9", 252.112, 220.000],
  ["M9", 252.112, 227.000],
  ["M9", 303.312, 13.000],
  ["M9", 303.312, 20.000],
  ["M9", 303.312, 27.000],
  ["M9", 296.912, 13.000],
  ["M9", 296.912, 20.000],
  ["M9", 296.912, 27.000],
  ["M9", 303.312, 53.000],
  ["M9", 303.312, 60.000],
  ["M9", 303.312, 67.000],
  ["M9", 296.912, 53.000],
  ["M9", 296.912, 60.000],
  ["M9", 296.912, 67.000],
  ["M9", 303.312, 93.000],
  ["M9", 303.312, 100.000],
  ["M9", 303.312, 107.000],
  ["M9", 296.912, 93.000],
  ["M9", 296.912, 100.000],
  ["M9", 296.912, 107.000],
  ["M9", 303.312, 133.000],
  ["M9", 303.312, 140.000],
  ["M9", 303.312, 147.000],
  ["M9", 296.912, 133.000],
  ["M9", 296.912, 140.000],
  ["M9", 296.912, 147.000],
  ["M9", 303.312, 173.000],
  ["M9", 303.312, 180.000],
  ["M9", 303.312, 187.000],
  ["M9", 296.912, 173.000],
  ["M9", 296.912, 180.000],
  ["M9", 296.912, 187.000],
  ["M9", 303.312, 213.000],
  ["M9", 303.312, 220.000],
  ["M9", 303.312, 227.000],
  ["M9", 296.912, 213.000],
  ["M9", 296.912, 220.000],
  ["M9", 296.912, 227.000],
  ["M9", 335.312, 13.000],
  ["M9", 335.312, 20.000],
  ["M9", 335.312, 27.000],
  ["M9", 341.712, 53.000],
  ["M9", 341.712, 60.000],
  ["M9", 341.712, 67.000],
  ["M9", 335.312, 53.000],
  ["M9", 335.312, 60.000],
  ["M9", 335.312, 67.000],
  ["M9", 341.712, 93.000],
  ["M9", 341.712, 100.000],
  ["M9", 341.712, 107.000],
  ["M9", 335.312, 93.000],
  ["M9", 335.312, 100.000],
  ["M9", 335.312, 107.000],
  ["M9", 341.712, 133.000],
  ["M9", 341.712, 140.000],
  ["M9", 341.712, 147.000],
  ["M9", 335.312, 133.000],
  ["M9", 335.312, 140.000],
  ["M9", 335.312, 147.000],
  ["M9", 341.712, 173.000],
  ["M9", 341.712, 180.000],
  ["M9", 341.712, 187.000],
  ["M9", 335.312, 173.000],
  ["M9", 335.312, 180.000],
  ["M9", 335.312, 187.000],
  ["M9", 341.712, 213.000],
  ["M9", 341.712, 220.000],
  ["M9", 341.712, 227.000],
  ["M9", 335.312, 213.000],
  ["M9", 335.312, 220.000],
  ["M9", 335.312, 227.000],
]
sources.VSS = [
  ["M9", 44.112, 33.000],
  ["M9", 44.112, 40.000],
  ["M9", 44.112, 47.000],
  ["M9", 37.712, 33.000],
  ["M9", 37.712, 40.000],
  ["M9", 37.712, 47.000],
  ["M9", 44.112, 73.000],
  ["M9", 44.112, 80.000],
  ["M9", 44.112, 87.000],
  ["M9", 37.712, 73.000],
  ["M9", 37.712, 80.000],
  ["M9", 37.712, 87.000],
  ["M9", 44.112, 113.000],
  ["M9", 44.112, 120.000],
  ["M9", 44.112, 127.000],
  ["M9", 37.712, 113.000],
  ["M9", 37.712, 120.000],
  ["M9", 37.712, 127.000],
  ["M9", 44.112, 153.000],
  ["M9", 44.112, 160.000],
  ["M9", 44.112, 167.000],
  ["M9", 37.712, 153.000],
  ["M9", 37.712, 160.000],
  ["M9", 37.712, 167.000],
  ["M9", 44.112, 193.000],
  ["M9", 44.112, 200.000],
  ["M9", 44.112, 207.000],
  ["M9", 37.712, 193.000],
  ["M9", 37.712, 200.000],
  ["M9", 37.712, 207.000],
  ["M9", 44.112, 233.000],
  ["M9", 44.112, 240.000],
  ["M9", 44.112, 247.000],
  ["M9", 37.712, 233.000],
  ["M9", 37.712, 240.000],
  ["M9", 37.712, 247.000],
  ["M9", 82.512, 33.000],
  ["M9", 82.512, 40.000],
  ["M9", 82.512, 47.000],
  ["M9", 76.112, 33.000],
  ["M9", 76.112, 40.000],
  ["M9", 76.112, 47.000],
  ["M9", 82.512, 73.000],
  ["M9", 82.512, 80.000],
  ["M9", 82.512, 87.000],
  ["M9", 76.112, 73.000],
  ["M9", 76.112, 80.000],
  ["M9", 76.112, 87.000],
  ["M9", 82.512, 113.000],
  ["M9", 82.512, 120.000],
  ["M9", 82.512, 127.000],
  ["M9", 76.112, 113.000],
  ["M9", 76.112, 120.000],
  ["M9", 76.112, 127.000],
  ["M9", 82.512, 153.000],
  ["M9", 82.512, 160.000],
  ["M9", 82.512, 167.000],
  ["M9", 76.112, 153.000],
  ["M9", 76.112, 160.000],
  ["M9", 76.112, 167.000],
  ["M9", 82.512, 193.000],
  ["M9", 82.512, 200.000],
  ["M9", 82.512, 207.000],
  ["M9", 76.112, 193.000],
  ["M9", 76.112, 200.000],
  ["M9", 76.112, 207.000],
  ["M9", 82.512, 233.000],
  ["M9", 82.512, 240.000],
  ["M9", 82.512, 247.000],
  ["M9", 76.112, 233.000],
  ["M9", 76.112, 240.000],
  ["M9", 76.112, 247.000],
  ["M9", 127.312, 33.000],
  ["M9", 127.312, 40.000],
  ["M9", 127.312, 47.000],
  ["M9", 120.912, 33.000],
  ["M9", 120.912, 40.000],
  ["M9", 120.912, 47.000],
  ["M9", 114.512, 33.000],
  ["M9", 114.512, 40.000],
  ["M9", 114.512, 47.000],
  ["M9", 127.312, 73.000],
  ["M9", 127.312, 80.000],
  ["M9", 127.312, 87.000],
  ["M9", 120.912, 73.000],
  ["M9", 120.912, 80.000],
  ["M9", 120.912, 87.000],
  ["M9", 114.512, 73.000],
  ["M9", 114.512, 80.000],
  ["M9", 114.512, 87.000],
  ["M9", 127.312, 113.000],
  ["M9", 127.312, 120.000],
  ["M9", 127.312, 127.000],
  ["M9", 120.912, 113.000],
  ["M9", 120.912, 120.000],
  ["M9", 120.912, 127.000],
  ["M9", 114.512, 113.000],
  ["M9", 114.512, 120.000],
  ["M9", 114.512, 127.000],
  ["M9", 127.312, 153.000],
  ["M9", 127.312, 160.000],
  ["M9", 127.312, 167.000],
  ["M9", 120.912, 153.000],
  ["M9", 120.912, 160.000],
  ["M9", 120.912, 167.000],
  ["M9", 114.512, 153.000],
  ["M9", 114.512, 160.000],
  ["M9", 114.512, 167.000],
  ["M9", 127.312, 193.000],
  ["M9", 127.312, 200.000],
  ["M9", 127.312, 207.000],
  ["M9", 120.912, 193.000],
  ["M9", 120.912, 200.000],
  ["M9", 120.912, 207.000],
  ["M9", 114.512, 193.000],
  ["M9", 114.512, 200.000],
  ["M9", 114.512, 207.000],
  ["M9", 127.312, 233.000],
  ["M9", 127.312, 240.000],
  ["M9", 127.312, 247.000],
  ["M9", 120.912, 233.000],
  ["M9", 120.912, 240.000],
  ["M9", 120.912, 247.000],
  ["M9", 114.512, 233.000],
  ["M9", 114.512, 240.000],
  ["M9", 114.512, 247.000],
  ["M9", 165.712, 33.000],
  ["M9", 165.712, 40.000],
  ["M9", 165.712, 47.000],
  ["M9", 159.312, 33.000],
  ["M9", 159.312, 40.000],
  ["M9", 159.312, 47.000],
  ["M9", 152.912, 33.000],
  ["M9", 152.912, 40.000],
  ["M9", 152.912, 47.000],
  ["M9", 165.712, 73.000],
  ["M9", 165.712, 80.000],
  ["M9", 165.712, 87.000],
  ["M9", 159.312, 73.000],
  ["M9", 159.312, 80.000],
  ["M9", 159.312, 87.000],
  ["M9", 152.912, 73.000],
  ["M9", 152.912, 80.000],
  ["M9", 152.912, 87.000],
  ["M9", 165.712, 113.000],
  ["M9", 165.712, 120.000],
  ["M9", 165.712, 127.000],
  ["M9", 159.312, 113.000],
  ["M9", 159.312, 120.000],
  ["M9", 159.312, 127.000],
  ["M9", 152.912, 113.000],
  ["M9", 152.912, 120.000],
  ["M9", 152.912, 127.000],
  ["M9", 165.712, 153.000],
  ["M9", 165.712, 160.000],
  ["M9", 165.712, 167.000],
  ["M9", 159.312, 153.000],
  ["M9", 159.312, 160.000],
  ["M9", 159.312, 167.000],
  ["M9", 152.912, 153.000],
  ["M9", 152.912, 160.000],
  ["M9", 152.912, 167.000],
  ["M9", 165.712, 193.000],
  ["M9", 165.712, 200.000],
  ["M9", 165.712, 207.000],
  ["M9", 159.312, 193.000],
  ["M9", 159.312, 200.000],
  ["M9", 159.312, 207.000],
  ["M9", 152.912, 193.000],
  ["M9", 152.912, 200.000],
  ["M9", 152.912, 207.000],
  ["M9", 165.712, 233.000],
  ["M9", 165.712, 240.000],
  ["M9", 165.712, 247.000],
  ["M9", 159.312, 233.000],
  ["M9", 159.312, 240.000],
  ["M9", 159.312, 247.000],
  ["M9", 152.912, 233.000],
  ["M9", 152.912, 240.000],
  ["M9", 152.912, 247.000],
  ["M9", 204.112, 33.000],
  ["M9", 204.112, 40.000],
  ["M9", 204.112, 47.000],
  ["M9", 197.712, 33.000],
  ["M9", 197.712, 40.000],
  ["M9", 197.712, 47.000],
  ["M9", 204.112, 73.000],
  ["M9", 204.112, 80.000],
  ["M9", 204.112, 87.000],
  ["M9", 197.712, 73.000],
  ["M9", 197.712, 80.000],
  ["M9", 197.712, 87.000],
  ["M9", 204.112, 113.000],
  ["M9", 204.112, 120.000],
  ["M9", 204.112, 127.000],
  ["M9", 197.712, 113.000],
  ["M9", 197.712, 120.000],
  ["M9", 197.712, 127.000],
  ["M9", 204.112, 153.000],
  ["M9", 204.112, 160.000],
  ["M9", 204.112, 167.000],
  ["M9", 197.712, 153.000],
  ["M9", 197.712, 160.000],
  ["M9", 197.712, 167.000],
  ["M9", 204.112, 193.000],
  ["M9", 204.112, 200.000],
  ["M9", 204.112, 207.000],
  ["M9", 197.712, 193.000],
  ["M9", 197.712, 200.000],
  ["M9", 197.712, 207.000],
  ["M9", 204.112, 233.000],
  ["M9", 204.112, 240.000],
  ["M9", 204.112, 247.000],
  ["M9", 197.712, 233.000],
  ["M9", 197.712, 240.000],
  ["M9", 197.712, 247.000],
  ["M9", 242.512, 33.000],
  ["M9", 242.512, 40.000],
  ["M9", 242.512, 47.000],
  ["M9", 236.112, 33.000],
  ["M9", 236.112, 40.000],
  ["M9", 236.112, 47.000],
  ["M9", 242.512, 73.000],
  ["M9", 242.512, 80.000],
  ["M9", 242.512, 87.000],
  ["M9", 236.112, 73.000],
  ["M9", 236.112, 80.000],
  ["M9", 236.112, 87.000],
  ["M9", 242.512, 113.000],
  ["M9", 242.512, 120.000],
  ["M9", 242.512, 127.000],
  ["M9", 236.112, 113.000],
  ["M9", 236.112, 120.000],
  ["M9", 236.112, 127.000],
  ["M9", 242.512, 153.000],
  ["M9", 242.512, 160.000],
  ["M9", 242.512, 167.000],
  ["M9", 236.112, 153.000],
  ["M9", 236.112, 160.000],
  ["M9", 236.112, 167.000],
  ["M9", 242.512, 193.000],
  ["M9", 242.512, 200.000],
  ["M9", 242.512, 207.000],
  ["M9", 236.112, 193.000],
  ["M9", 236.112, 200.000],
  ["M9", 236.112, 207.000],
  ["M9", 242.512, 233.000],
  ["M9", 242.512, 240.000],
  ["M9", 242.512, 247.000],
  ["M9", 236.112, 233.000],
  ["M9", 236.112, 240.000],
  ["M9", 236.112, 247.000],
  ["M9", 287.312, 33.000],
  ["M9", 287.312, 40.000],
  ["M9", 287.312, 47.000],
  ["M9", 280.912, 33.000],
  ["M9", 280.912, 40.000],
  ["M9", 280.912, 47.000],
  ["M9", 274.512, 33.000],
  ["M9", 274.512, 40.000],
  ["M9", 274.512, 47.000],
  ["M9", 287.312, 73.000],
  ["M9", 287.312, 80.000],
  ["M9", 287.312, 87.000],
  ["M9", 280.912, 73.000],
  ["M9", 280.912, 80.000],
  ["M9", 280.912, 87.000],
  ["M9", 274.512, 73.000],
  ["M9", 274.512, 80.000],
  ["M9", 274.512, 87.000],
  ["M9", 287.312, 113.000],
  ["M9", 287.312, 120.000],
  ["M9", 287.312, 127.000],
  ["M9", 280.912, 113.000],
  ["M9", 280.912, 120.000],
  ["M9", 280.912, 127.000],
  ["M9", 274.512, 113.000],
  ["M9", 274.512, 120.000],
  ["M9", 274.512, 127.000],
  ["M9", 287.312, 153.000],
  ["M9", 287.312, 160.000],
  ["M9", 287.312, 167.000],
  ["M9", 280.912, 153.000],
  ["M9", 280.912, 160.000],
  ["M9", 280.912, 167.000],
  ["M9", 274.512, 153.000],
  ["M9", 274.512, 160.000],
  ["M9", 274.512, 167.000],
  ["M9", 287.312, 193.000],
  ["M9", 287.312, 200.000],
  ["M9", 287.312, 207.000],
  ["M9", 280.912, 193.000],
  ["M9", 280.912, 200.000],
  ["M9", 280.912, 207.000],
  ["M9", 274.512, 193.000],
  ["M9", 274.512, 200.000],
  ["M9", 274.512, 207.000],
  ["M9", 287.312, 233.000],
  ["M9", 287.312, 240.000],
  ["M9", 287.312, 247.000],
  ["M9", 280.912, 233.000],
  ["M9", 280.912, 240.000],
  ["M9", 280.912, 247.000],
  ["M9", 274.512, 233.000],
  ["M9", 274.512, 240.000],
  ["M9", 274.512, 247.000],
  ["M9", 325.712, 33.000],
  ["M9", 325.712, 40.000],
  ["M9", 325.712, 47.000],
  ["M9", 319.312, 33.000],
  ["M9", 319.312, 40.000],
  ["M9", 319.312, 47.000],
  ["M9", 312.912, 33.000],
  ["M9", 312.912, 40.000],
  ["M9", 312.912, 47.000],
  ["M9", 325.712, 73.000],
  ["M9", 325.712, 80.000],
  ["M9", 325.712, 87.000],
  ["M9", 319.312, 73.000],
  ["M9", 319.312, 80.000],
  ["M9", 319.312, 87.000],
  ["M9", 312.912, 73.000],
  ["M9", 312.912, 80.000],
  ["M9", 312.912, 87.000],
  ["M9", 325.712, 113.000],
  ["M9", 325.712, 120.000],
  ["M9", 325.712, 127.000],
  ["M9", 319.312, 113.000],
  ["M9", 319.312, 120.000],
  ["M9", 319.312, 127.000],
  ["M9", 312.912, 113.000],
  ["M9", 312.912, 120.000],
  ["M9", 312.912, 127.000],
  ["M9", 325.712, 153.000],
  ["M9", 325.712, 160.000],
  ["M9", 325.712, 167.000],
  ["M9", 319.312, 153.000],
  ["M9", 319.312, 160.000],
  ["M9", 319.312, 167.000],
  ["M9", 312.912, 153.000],
  ["M9", 312.912, 160.000],
  ["M9", 312.912, 167.000],
  ["M9", 325.712, 193.000],
  ["M9", 325.712, 200.000],
  ["M9", 325.712, 207.000],
  ["M9", 319.312, 193.000],
  ["M9", 319.312, 200.000],
  ["M9", 319.312, 207.000],
  ["M9", 312.912, 193.000],
  ["M9", 312.912, 200.000],
  ["M9", 312.912, 207.000],
  ["M9", 325.712, 233.000],
  ["M9", 325.712, 240.000],
  ["M9", 325.712, 247.000],
  ["M9", 319.312, 233.000],
  ["M9", 319.312, 240.000],
  ["M9", 319.312, 247.000],
  ["M9", 312.912, 233.000],
  ["M9", 312.912, 240.000],
  ["M9", 312.912, 247.000],
  ["M9", 364.112, 33.000],
  ["M9", 364.112, 40.000],
  ["M9", 357.712, 33.000],
  ["M9", 357.712, 40.000],
  ["M9", 364.112, 47.000],
  ["M9", 357.712, 47.000],
  ["M9", 364.112, 73.000],
  ["M9", 364.112, 80.000],
  ["M9", 364.112, 87.000],
  ["M9", 357.712, 73.000],
  ["M9", 357.712, 80.000],
  ["M9", 357.712, 87.000],
  ["M9", 364.112, 113.000],
  ["M9", 364.112, 120.000],
  ["M9", 364.112, 127.000],
  ["M9", 357.712, 113.000],
  ["M9", 357.712, 120.000],
  ["M9", 357.712, 127.000],
  ["M9", 364.112, 153.000],
  ["M9", 364.112, 160.000],
  ["M9", 364.112, 167.000],
  ["M9", 357.712, 153.000],
  ["M9", 357.712, 160.000],
  ["M9", 357.712, 167.000],
  ["M9", 364.112, 193.000],
  ["M9", 364.112, 200.000],
  ["M9", 364.112, 207.000],
  ["M9", 357.712, 193.000],
  ["M9", 357.712, 200.000],
  ["M9", 357.712, 207.000],
  ["M9", 364.112, 233.000],
  ["M9", 364.112, 240.000],
  ["M9", 364.112, 247.000],
  ["M9", 357.712, 233.000],
  ["M9", 357.712, 240.000],
  ["M9", 357.712, 247.000],
]
sources.VDD_PLL = [
  ["M9", 360.912, 14.632],
  ["M9", 360.912, 21.632],
  ["M9", 360.912, 28.632],
  ["M9", 354.512, 14.632],
  ["M9", 354.512, 21.632],
  ["M9", 354.512, 28.632],
]
