# feed points from flow/lib/power.tcl: layer, x, y in um
[power]
sources.VPWR = [
    ["met5", 33.860, 1746.240],
    ["met5", 2609.760, 1746.240],
    ["met5", 33.860, 1719.040],
    ["met5", 2609.760, 1719.040],
    ["met5", 33.860, 1691.840],
    ["met5", 2609.760, 1691.840],
    ["met5", 33.860, 1664.640],
    ["met5", 2609.760, 1664.640],
    ["met5", 33.860, 1637.440],
    ["met5", 2609.760, 1637.440],
    ["met5", 33.860, 1610.240],
    ["met5", 2609.760, 1610.240],
    ["met5", 33.860, 1583.040],
    ["met5", 2609.760, 1583.040],
    ["met5", 33.860, 1555.840],
    ["met5", 2609.760, 1555.840],
    ["met5", 33.860, 1528.640],
    ["met5", 2609.760, 1528.640],
    ["met5", 33.860, 1501.440],
    ["met5", 2609.760, 1501.440],
    ["met5", 33.860, 1474.240],
    ["met5", 2609.760, 1474.240],
    ["met5", 33.860, 1447.040],
    ["met5", 2609.760, 1447.040],
    ["met5", 33.860, 1419.840],
    ["met5", 2609.760, 1419.840],
    ["met5", 33.860, 1392.640],
    ["met5", 2609.760, 1392.640],
    ["met5", 33.860, 1365.440],
    ["met5", 2609.760, 1365.440],
    ["met5", 33.860, 1338.240],
    ["met5", 2609.760, 1338.240],
    ["met5", 33.860, 1311.040],
    ["met5", 2609.760, 1311.040],
    ["met5", 33.860, 1283.840],
    ["met5", 2609.760, 1283.840],
    ["met5", 33.860, 1256.640],
    ["met5", 2609.760, 1256.640],
    ["met5", 33.860, 1229.440],
    ["met5", 2609.760, 1229.440],
    ["met5", 33.860, 1202.240],
    ["met5", 2609.760, 1202.240],
    ["met5", 33.860, 1175.040],
    ["met5", 2609.760, 1175.040],
    ["met5", 33.860, 1147.840],
    ["met5", 2609.760, 1147.840],
    ["met5", 33.860, 1120.640],
    ["met5", 2609.760, 1120.640],
    ["met5", 33.860, 1093.440],
    ["met5", 2609.760, 1093.440],
    ["met5", 33.860, 1066.240],
    ["met5", 2609.760, 1066.240],
    ["met5", 33.860, 1039.040],
    ["met5", 2609.760, 1039.040],
    ["met5", 33.860, 1011.840],
    ["met5", 2609.760, 1011.840],
    ["met5", 33.860, 984.640],
    ["met5", 2609.760, 984.640],
    ["met5", 33.860, 957.440],
    ["met5", 2609.760, 957.440],
    ["met5", 33.860, 930.240],
    ["met5", 2609.760, 930.240],
    ["met5", 33.860, 903.040],
    ["met5", 2609.760, 903.040],
    ["met5", 33.860, 875.840],
    ["met5", 2609.760, 875.840],
    ["met5", 33.860, 848.640],
    ["met5", 2609.760, 848.640],
    ["met5", 33.860, 821.440],
    ["met5", 2609.760, 821.440],
    ["met5", 33.860, 794.240],
    ["met5", 2609.760, 794.240],
    ["met5", 33.860, 767.040],
    ["met5", 2609.760, 767.040],
    ["met5", 33.860, 739.840],
    ["met5", 2609.760, 739.840],
    ["met5", 33.860, 712.640],
    ["met5", 2609.760, 712.640],
    ["met5", 33.860, 685.440],
    ["met5", 2609.760, 685.440],
    ["met5", 33.860, 658.240],
    ["met5", 2609.760, 658.240],
    ["met5", 33.860, 631.040],
    ["met5", 2609.760, 631.040],
    ["met5", 33.860, 603.840],
    ["met5", 2609.760, 603.840],
    ["met5", 33.860, 576.640],
    ["met5", 2609.760, 576.640],
    ["met5", 33.860, 549.440],
    ["met5", 2609.760, 549.440],
    ["met5", 33.860, 522.240],
    ["met5", 2609.760, 522.240],
    ["met5", 33.860, 495.040],
    ["met5", 2609.760, 495.040],
    ["met5", 33.860, 467.840],
    ["met5", 2609.760, 467.840],
    ["met5", 33.860, 440.640],
    ["met5", 2609.760, 440.640],
    ["met5", 33.860, 413.440],
    ["met5", 2609.760, 413.440],
    ["met5", 33.860, 386.240],
    ["met5", 2609.760, 386.240],
    ["met5", 33.860, 359.040],
    ["met5", 2609.760, 359.040],
    ["met5", 33.860, 331.840],
    ["met5", 2609.760, 331.840],
    ["met5", 33.860, 304.640],
    ["met5", 2609.760, 304.640],
    ["met5", 33.860, 277.440],
    ["met5", 2609.760, 277.440],
    ["met5", 33.860, 250.240],
    ["met5", 2609.760, 250.240],
    ["met5", 33.860, 223.040],
    ["met5", 2609.760, 223.040],
    ["met5", 33.860, 195.840],
    ["met5", 2609.760, 195.840],
    ["met5", 33.860, 168.640],
    ["met5", 2609.760, 168.640],
    ["met5", 33.860, 141.440],
    ["met5", 2609.760, 141.440],
    ["met5", 33.860, 114.240],
    ["met5", 2609.760, 114.240],
    ["met5", 33.860, 87.040],
    ["met5", 2609.760, 87.040],
    ["met5", 33.860, 59.840],
    ["met5", 2609.760, 59.840],
    ["met5", 33.860, 32.640],
    ["met5", 2609.760, 32.640],
]
sources.VGND = [
    ["met5", 20.290, 1759.840],
    ["met5", 2623.330, 1759.840],
    ["met5", 20.290, 1732.640],
    ["met5", 2623.330, 1732.640],
    ["met5", 20.290, 1705.440],
    ["met5", 2623.330, 1705.440],
    ["met5", 20.290, 1678.240],
    ["met5", 2623.330, 1678.240],
    ["met5", 20.290, 1651.040],
    ["met5", 2623.330, 1651.040],
    ["met5", 20.290, 1623.840],
    ["met5", 2623.330, 1623.840],
    ["met5", 20.290, 1596.640],
    ["met5", 2623.330, 1596.640],
    ["met5", 20.290, 1569.440],
    ["met5", 2623.330, 1569.440],
    ["met5", 20.290, 1542.240],
    ["met5", 2623.330, 1542.240],
    ["met5", 20.290, 1515.040],
    ["met5", 2623.330, 1515.040],
    ["met5", 20.290, 1487.840],
    ["met5", 2623.330, 1487.840],
    ["met5", 20.290, 1460.640],
    ["met5", 2623.330, 1460.640],
    ["met5", 20.290, 1433.440],
    ["met5", 2623.330, 1433.440],
    ["met5", 20.290, 1406.240],
    ["met5", 2623.330, 1406.240],
    ["met5", 20.290, 1379.040],
    ["met5", 2623.330, 1379.040],
    ["met5", 20.290, 1351.840],
    ["met5", 2623.330, 1351.840],
    ["met5", 20.290, 1324.640],
    ["met5", 2623.330, 1324.640],
    ["met5", 20.290, 1297.440],
    ["met5", 2623.330, 1297.440],
    ["met5", 20.290, 1270.240],
    ["met5", 2623.330, 1270.240],
    ["met5", 20.290, 1243.040],
    ["met5", 2623.330, 1243.040],
    ["met5", 20.290, 1215.840],
    ["met5", 2623.330, 1215.840],
    ["met5", 20.290, 1188.640],
    ["met5", 2623.330, 1188.640],
    ["met5", 20.290, 1161.440],
    ["met5", 2623.330, 1161.440],
    ["met5", 20.290, 1134.240],
    ["met5", 2623.330, 1134.240],
    ["met5", 20.290, 1107.040],
    ["met5", 2623.330, 1107.040],
    ["met5", 20.290, 1079.840],
    ["met5", 2623.330, 1079.840],
    ["met5", 20.290, 1052.640],
    ["met5", 2623.330, 1052.640],
    ["met5", 20.290, 1025.440],
    ["met5", 2623.330, 1025.440],
    ["met5", 20.290, 998.240],
    ["met5", 2623.330, 998.240],
    ["met5", 20.290, 971.040],
    ["met5", 2623.330, 971.040],
    ["met5", 20.290, 943.840],
    ["met5", 2623.330, 943.840],
    ["met5", 20.290, 916.640],
    ["met5", 2623.330, 916.640],
    ["met5", 20.290, 889.440],
    ["met5", 2623.330, 889.440],
    ["met5", 20.290, 862.240],
    ["met5", 2623.330, 862.240],
    ["met5", 20.290, 835.040],
    ["met5", 2623.330, 835.040],
    ["met5", 20.290, 807.840],
    ["met5", 2623.330, 807.840],
    ["met5", 20.290, 780.640],
    ["met5", 2623.330, 780.640],
    ["met5", 20.290, 753.440],
    ["met5", 2623.330, 753.440],
    ["met5", 20.290, 726.240],
    ["met5", 2623.330, 726.240],
    ["met5", 20.290, 699.040],
    ["met5", 2623.330, 699.040],
    ["met5", 20.290, 671.840],
    ["met5", 2623.330, 671.840],
    ["met5", 20.290, 644.640],
    ["met5", 2623.330, 644.640],
    ["met5", 20.290, 617.440],
    ["met5", 2623.330, 617.440],
    ["met5", 20.290, 590.240],
    ["met5", 2623.330, 590.240],
    ["met5", 20.290, 563.040],
    ["met5", 2623.330, 563.040],
    ["met5", 20.290, 535.840],
    ["met5", 2623.330, 535.840],
    ["met5", 20.290, 508.640],
    ["met5", 2623.330, 508.640],
    ["met5", 20.290, 481.440],
    ["met5", 2623.330, 481.440],
    ["met5", 20.290, 454.240],
    ["met5", 2623.330, 454.240],
    ["met5", 20.290, 427.040],
    ["met5", 2623.330, 427.040],
    ["met5", 20.290, 399.840],
    ["met5", 2623.330, 399.840],
    ["met5", 20.290, 372.640],
    ["met5", 2623.330, 372.640],
    ["met5", 20.290, 345.440],
    ["met5", 2623.330, 345.440],
    ["met5", 20.290, 318.240],
    ["met5", 2623.330, 318.240],
    ["met5", 20.290, 291.040],
    ["met5", 2623.330, 291.040],
    ["met5", 20.290, 263.840],
    ["met5", 2623.330, 263.840],
    ["met5", 20.290, 236.640],
    ["met5", 2623.330, 236.640],
    ["met5", 20.290, 209.440],
    ["met5", 2623.330, 209.440],
    ["met5", 20.290, 182.240],
    ["met5", 2623.330, 182.240],
    ["met5", 20.290, 155.040],
    ["met5", 2623.330, 155.040],
    ["met5", 20.290, 127.840],
    ["met5", 2623.330, 127.840],
    ["met5", 20.290, 100.640],
    ["met5", 2623.330, 100.640],
    ["met5", 20.290, 73.440],
    ["met5", 2623.330, 73.440],
    ["met5", 20.290, 46.240],
    ["met5", 2623.330, 46.240],
    ["met5", 20.290, 19.040],
    ["met5", 2623.330, 19.040],
]
