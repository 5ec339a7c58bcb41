# Feed points of the supply nets where the chip's M8 straps cross the block's M7 straps, written by flow/l2p/pdn.tcl from the floorplan and copied here by make power-sources
[power]
sources.VDD = [["M7", 254.496, 7.560], ["M7", 254.496, 29.160], ["M7", 254.496, 50.760], ["M7", 254.496, 72.360], ["M7", 254.496, 93.960], ["M7", 254.496, 115.560], ["M7", 254.496, 137.160], ["M7", 254.496, 158.760], ["M7", 243.696, 7.560], ["M7", 243.696, 29.160], ["M7", 243.696, 50.760], ["M7", 243.696, 72.360], ["M7", 243.696, 93.960], ["M7", 243.696, 115.560], ["M7", 243.696, 137.160], ["M7", 243.696, 158.760], ["M7", 232.896, 7.560], ["M7", 232.896, 29.160], ["M7", 232.896, 50.760], ["M7", 232.896, 72.360], ["M7", 232.896, 93.960], ["M7", 232.896, 115.560], ["M7", 232.896, 137.160], ["M7", 232.896, 158.760], ["M7", 222.096, 7.560], ["M7", 222.096, 29.160], ["M7", 222.096, 50.760], ["M7", 222.096, 72.360], ["M7", 222.096, 93.960], ["M7", 222.096, 115.560], ["M7", 222.096, 137.160], ["M7", 222.096, 158.760], ["M7", 211.296, 7.560], ["M7", 211.296, 29.160], ["M7", 211.296, 50.760], ["M7", 211.296, 72.360], ["M7", 211.296, 93.960], ["M7", 211.296, 115.560], ["M7", 211.296, 137.160], ["M7", 211.296, 158.760], ["M7", 200.496, 7.560], ["M7", 200.496, 29.160], ["M7", 200.496, 50.760], ["M7", 200.496, 72.360], ["M7", 200.496, 93.960], ["M7", 200.496, 115.560], ["M7", 200.496, 137.160], ["M7", 200.496, 158.760], ["M7", 189.696, 7.560], ["M7", 189.696, 29.160], ["M7", 189.696, 50.760], ["M7", 189.696, 72.360], ["M7", 189.696, 93.960], ["M7", 189.696, 115.560], ["M7", 189.696, 137.160], ["M7", 189.696, 158.760], ["M7", 178.896, 7.560], ["M7", 178.896, 29.160], ["M7", 178.896, 50.760], ["M7", 178.896, 72.360], ["M7", 178.896, 93.960], ["M7", 178.896, 115.560], ["M7", 178.896, 137.160], ["M7", 178.896, 158.760], ["M7", 168.096, 7.560], ["M7", 168.096, 29.160], ["M7", 168.096, 50.760], ["M7", 168.096, 72.360], ["M7", 168.096, 93.960], ["M7", 168.096, 115.560], ["M7", 168.096, 137.160], ["M7", 168.096, 158.760], ["M7", 157.296, 7.560], ["M7", 157.296, 29.160], ["M7", 157.296, 50.760], ["M7", 157.296, 72.360], ["M7", 157.296, 93.960], ["M7", 157.296, 115.560], ["M7", 157.296, 137.160], ["M7", 157.296, 158.760], ["M7", 146.496, 7.560], ["M7", 146.496, 29.160], ["M7", 146.496, 50.760], ["M7", 146.496, 72.360], ["M7", 146.496, 93.960], ["M7", 146.496, 115.560], ["M7", 146.496, 137.160], ["M7", 146.496, 158.760], ["M7", 135.696, 7.560], ["M7", 135.696, 29.160], ["M7", 135.696, 50.760], ["M7", 135.696, 72.360], ["M7", 135.696, 93.960], ["M7", 135.696, 115.560], ["M7", 135.696, 137.160], ["M7", 135.696, 158.760], ["M7", 124.896, 7.560], ["M7", 124.896, 29.160], ["M7", 124.896, 50.760], ["M7", 124.896, 72.360], ["M7", 124.896, 93.960], ["M7", 124.896, 115.560], ["M7", 124.896, 137.160], ["M7", 124.896, 158.760], ["M7", 114.096, 7.560], ["M7", 114.096, 29.160], ["M7", 114.096, 50.760], ["M7", 114.096, 72.360], ["M7", 114.096, 93.960], ["M7", 114.096, 115.560], ["M7", 114.096, 137.160], ["M7", 114.096, 158.760], ["M7", 103.296, 7.560], ["M7", 103.296, 29.160], ["M7", 103.296, 50.760], ["M7", 103.296, 72.360], ["M7", 103.296, 93.960], ["M7", 103.296, 115.560], ["M7", 103.296, 137.160], ["M7", 103.296, 158.760], ["M7", 92.496, 7.560], ["M7", 92.496, 29.160], ["M7", 92.496, 50.760], ["M7", 92.496, 72.360], ["M7", 92.496, 93.960], ["M7", 92.496, 115.560], ["M7", 92.496, 137.160], ["M7", 92.496, 158.760], ["M7", 81.696, 7.560], ["M7", 81.696, 29.160], ["M7", 81.696, 50.760], ["M7", 81.696, 72.360], ["M7", 81.696, 93.960], ["M7", 81.696, 115.560], ["M7", 81.696, 137.160], ["M7", 81.696, 158.760], ["M7", 70.896, 7.560], ["M7", 70.896, 29.160], ["M7", 70.896, 50.760], ["M7", 70.896, 72.360], ["M7", 70.896, 93.960], ["M7", 70.896, 115.560], ["M7", 70.896, 137.160], ["M7", 70.896, 158.760], ["M7", 60.096, 7.560], ["M7", 60.096, 29.160], ["M7", 60.096, 50.760], ["M7", 60.096, 72.360], ["M7", 60.096, 93.960], ["M7", 60.096, 115.560], ["M7", 60.096, 137.160], ["M7", 60.096, 158.760], ["M7", 49.296, 7.560], ["M7", 49.296, 29.160], ["M7", 49.296, 50.760], ["M7", 49.296, 72.360], ["M7", 49.296, 93.960], ["M7", 49.296, 115.560], ["M7", 49.296, 137.160], ["M7", 49.296, 158.760], ["M7", 38.496, 7.560], ["M7", 38.496, 29.160], ["M7", 38.496, 50.760], ["M7", 38.496, 72.360], ["M7", 38.496, 93.960], ["M7", 38.496, 115.560], ["M7", 38.496, 137.160], ["M7", 38.496, 158.760], ["M7", 27.696, 7.560], ["M7", 27.696, 29.160], ["M7", 27.696, 50.760], ["M7", 27.696, 72.360], ["M7", 27.696, 93.960], ["M7", 27.696, 115.560], ["M7", 27.696, 137.160], ["M7", 27.696, 158.760], ["M7", 16.896, 7.560], ["M7", 16.896, 29.160], ["M7", 16.896, 50.760], ["M7", 16.896, 72.360], ["M7", 16.896, 93.960], ["M7", 16.896, 115.560], ["M7", 16.896, 137.160], ["M7", 16.896, 158.760], ["M7", 6.096, 7.560], ["M7", 6.096, 29.160], ["M7", 6.096, 50.760], ["M7", 6.096, 72.360], ["M7", 6.096, 93.960], ["M7", 6.096, 115.560], ["M7", 6.096, 137.160], ["M7", 6.096, 158.760]]
sources.VSS = [["M7", 253.856, 18.360], ["M7", 253.856, 39.960], ["M7", 253.856, 61.560], ["M7", 253.856, 83.160], ["M7", 253.856, 104.760], ["M7", 253.856, 126.360], ["M7", 253.856, 147.960], ["M7", 243.056, 18.360], ["M7", 243.056, 39.960], ["M7", 243.056, 61.560], ["M7", 243.056, 83.160], ["M7", 243.056, 104.760], ["M7", 243.056, 126.360], ["M7", 243.056, 147.960], ["M7", 232.256, 18.360], ["M7", 232.256, 39.960], ["M7", 232.256, 61.560], ["M7", 232.256, 83.160], ["M7", 232.256, 104.760], ["M7", 232.256, 126.360], ["M7", 232.256, 147.960], ["M7", 221.456, 18.360], ["M7", 221.456, 39.960], ["M7", 221.456, 61.560], ["M7", 221.456, 83.160], ["M7", 221.456, 104.760], ["M7", 221.456, 126.360], ["M7", 221.456, 147.960], ["M7", 210.656, 18.360], ["M7", 210.656, 39.960], ["M7", 210.656, 61.560], ["M7", 210.656, 83.160], ["M7", 210.656, 104.760], ["M7", 210.656, 126.360], ["M7", 210.656, 147.960], ["M7", 199.856, 18.360], ["M7", 199.856, 39.960], ["M7", 199.856, 61.560], ["M7", 199.856, 83.160], ["M7", 199.856, 104.760], ["M7", 199.856, 126.360], ["M7", 199.856, 147.960], ["M7", 189.056, 18.360], ["M7", 189.056, 39.960], ["M7", 189.056, 61.560], ["M7", 189.056, 83.160], ["M7", 189.056, 104.760], ["M7", 189.056, 126.360], ["M7", 189.056, 147.960], ["M7", 178.256, 18.360], ["M7", 178.256, 39.960], ["M7", 178.256, 61.560], ["M7", 178.256, 83.160], ["M7", 178.256, 104.760], ["M7", 178.256, 126.360], ["M7", 178.256, 147.960], ["M7", 167.456, 18.360], ["M7", 167.456, 39.960], ["M7", 167.456, 61.560], ["M7", 167.456, 83.160], ["M7", 167.456, 104.760], ["M7", 167.456, 126.360], ["M7", 167.456, 147.960], ["M7", 156.656, 18.360], ["M7", 156.656, 39.960], ["M7", 156.656, 61.560], ["M7", 156.656, 83.160], ["M7", 156.656, 104.760], ["M7", 156.656, 126.360], ["M7", 156.656, 147.960], ["M7", 145.856, 18.360], ["M7", 145.856, 39.960], ["M7", 145.856, 61.560], ["M7", 145.856, 83.160], ["M7", 145.856, 104.760], ["M7", 145.856, 126.360], ["M7", 145.856, 147.960], ["M7", 135.056, 18.360], ["M7", 135.056, 39.960], ["M7", 135.056, 61.560], ["M7", 135.056, 83.160], ["M7", 135.056, 104.760], ["M7", 135.056, 126.360], ["M7", 135.056, 147.960], ["M7", 124.256, 18.360], ["M7", 124.256, 39.960], ["M7", 124.256, 61.560], ["M7", 124.256, 83.160], ["M7", 124.256, 104.760], ["M7", 124.256, 126.360], ["M7", 124.256, 147.960], ["M7", 113.456, 18.360], ["M7", 113.456, 39.960], ["M7", 113.456, 61.560], ["M7", 113.456, 83.160], ["M7", 113.456, 104.760], ["M7", 113.456, 126.360], ["M7", 113.456, 147.960], ["M7", 102.656, 18.360], ["M7", 102.656, 39.960], ["M7", 102.656, 61.560], ["M7", 102.656, 83.160], ["M7", 102.656, 104.760], ["M7", 102.656, 126.360], ["M7", 102.656, 147.960], ["M7", 91.856, 18.360], ["M7", 91.856, 39.960], ["M7", 91.856, 61.560], ["M7", 91.856, 83.160], ["M7", 91.856, 104.760], ["M7", 91.856, 126.360], ["M7", 91.856, 147.960], ["M7", 81.056, 18.360], ["M7", 81.056, 39.960], ["M7", 81.056, 61.560], ["M7", 81.056, 83.160], ["M7", 81.056, 104.760], ["M7", 81.056, 126.360], ["M7", 81.056, 147.960], ["M7", 70.256, 18.360], ["M7", 70.256, 39.960], ["M7", 70.256, 61.560], ["M7", 70.256, 83.160], ["M7", 70.256, 104.760], ["M7", 70.256, 126.360], ["M7", 70.256, 147.960], ["M7", 59.456, 18.360], ["M7", 59.456, 39.960], ["M7", 59.456, 61.560], ["M7", 59.456, 83.160], ["M7", 59.456, 104.760], ["M7", 59.456, 126.360], ["M7", 59.456, 147.960], ["M7", 48.656, 18.360], ["M7", 48.656, 39.960], ["M7", 48.656, 61.560], ["M7", 48.656, 83.160], ["M7", 48.656, 104.760], ["M7", 48.656, 126.360], ["M7", 48.656, 147.960], ["M7", 37.856, 18.360], ["M7", 37.856, 39.960], ["M7", 37.856, 61.560], ["M7", 37.856, 83.160], ["M7", 37.856, 104.760], ["M7", 37.856, 126.360], ["M7", 37.856, 147.960], ["M7", 27.056, 18.360], ["M7", 27.056, 39.960], ["M7", 27.056, 61.560], ["M7", 27.056, 83.160], ["M7", 27.056, 104.760], ["M7", 27.056, 126.360], ["M7", 27.056, 147.960], ["M7", 16.256, 18.360], ["M7", 16.256, 39.960], ["M7", 16.256, 61.560], ["M7", 16.256, 83.160], ["M7", 16.256, 104.760], ["M7", 16.256, 126.360], ["M7", 16.256, 147.960], ["M7", 5.456, 18.360], ["M7", 5.456, 39.960], ["M7", 5.456, 61.560], ["M7", 5.456, 83.160], ["M7", 5.456, 104.760], ["M7", 5.456, 126.360], ["M7", 5.456, 147.960]]
