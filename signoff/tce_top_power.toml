# written by 'make top-power-sources' from the bump plan of flow/top/pdn.tcl
[power]
sources.VDD = [["M9", 18.900, 12.617], ["M9", 18.900, 17.950], ["M9", 18.900, 23.283], ["M9", 29.700, 12.617], ["M9", 29.700, 17.950], ["M9", 29.700, 23.283], ["M9", 18.900, 92.617], ["M9", 18.900, 97.950], ["M9", 18.900, 103.283], ["M9", 29.700, 92.617], ["M9", 29.700, 97.950], ["M9", 29.700, 103.283], ["M9", 18.900, 172.617], ["M9", 18.900, 177.950], ["M9", 18.900, 183.283], ["M9", 29.700, 172.617], ["M9", 29.700, 177.950], ["M9", 29.700, 183.283], ["M9", 18.900, 252.617], ["M9", 18.900, 257.950], ["M9", 18.900, 263.283], ["M9", 29.700, 252.617], ["M9", 29.700, 257.950], ["M9", 29.700, 263.283], ["M9", 62.100, 52.617], ["M9", 62.100, 57.950], ["M9", 62.100, 63.283], ["M9", 62.100, 132.617], ["M9", 62.100, 137.950], ["M9", 62.100, 143.283], ["M9", 62.100, 212.617], ["M9", 62.100, 217.950], ["M9", 62.100, 223.283], ["M9", 62.100, 292.617], ["M9", 62.100, 297.950], ["M9", 62.100, 303.283], ["M9", 105.300, 12.617], ["M9", 105.300, 17.950], ["M9", 105.300, 23.283], ["M9", 105.300, 92.617], ["M9", 105.300, 97.950], ["M9", 105.300, 103.283], ["M9", 105.300, 172.617], ["M9", 105.300, 177.950], ["M9", 105.300, 183.283], ["M9", 105.300, 252.617], ["M9", 105.300, 257.950], ["M9", 105.300, 263.283], ["M9", 137.700, 52.617], ["M9", 137.700, 57.950], ["M9", 137.700, 63.283], ["M9", 148.500, 52.617], ["M9", 148.500, 57.950], ["M9", 148.500, 63.283], ["M9", 137.700, 132.617], ["M9", 137.700, 137.950], ["M9", 137.700, 143.283], ["M9", 148.500, 132.617], ["M9", 148.500, 137.950], ["M9", 148.500, 143.283], ["M9", 137.700, 212.617], ["M9", 137.700, 217.950], ["M9", 137.700, 223.283], ["M9", 148.500, 212.617], ["M9", 148.500, 217.950], ["M9", 148.500, 223.283], ["M9", 137.700, 292.617], ["M9", 137.700, 297.950], ["M9", 137.700, 303.283], ["M9", 148.500, 292.617], ["M9", 148.500, 297.950], ["M9", 148.500, 303.283], ["M9", 180.900, 12.617], ["M9", 180.900, 17.950], ["M9", 180.900, 23.283], ["M9", 191.700, 12.617], ["M9", 191.700, 17.950], ["M9", 191.700, 23.283], ["M9", 180.900, 92.617], ["M9", 180.900, 97.950], ["M9", 180.900, 103.283], ["M9", 191.700, 92.617], ["M9", 191.700, 97.950], ["M9", 191.700, 103.283], ["M9", 180.900, 172.617], ["M9", 180.900, 177.950], ["M9", 180.900, 183.283], ["M9", 191.700, 172.617], ["M9", 191.700, 177.950], ["M9", 191.700, 183.283], ["M9", 180.900, 252.617], ["M9", 180.900, 257.950], ["M9", 180.900, 263.283], ["M9", 191.700, 252.617], ["M9", 191.700, 257.950], ["M9", 191.700, 263.283], ["M9", 224.100, 52.617], ["M9", 224.100, 57.950], ["M9", 224.100, 63.283], ["M9", 224.100, 132.617], ["M9", 224.100, 137.950], ["M9", 224.100, 143.283], ["M9", 224.100, 212.617], ["M9", 224.100, 217.950], ["M9", 224.100, 223.283], ["M9", 224.100, 292.617], ["M9", 224.100, 297.950], ["M9", 224.100, 303.283]]
sources.VSS = [["M9", 24.300, 52.617], ["M9", 24.300, 57.950], ["M9", 24.300, 63.283], ["M9", 24.300, 132.617], ["M9", 24.300, 137.950], ["M9", 24.300, 143.283], ["M9", 24.300, 212.617], ["M9", 24.300, 217.950], ["M9", 24.300, 223.283], ["M9", 24.300, 292.617], ["M9", 24.300, 297.950], ["M9", 24.300, 303.283], ["M9", 67.500, 12.617], ["M9", 67.500, 17.950], ["M9", 67.500, 23.283], ["M9", 67.500, 92.617], ["M9", 67.500, 97.950], ["M9", 67.500, 103.283], ["M9", 67.500, 172.617], ["M9", 67.500, 177.950], ["M9", 67.500, 183.283], ["M9", 67.500, 252.617], ["M9", 67.500, 257.950], ["M9", 67.500, 263.283], ["M9", 99.900, 52.617], ["M9", 99.900, 57.950], ["M9", 99.900, 63.283], ["M9", 110.700, 52.617], ["M9", 110.700, 57.950], ["M9", 110.700, 63.283], ["M9", 99.900, 132.617], ["M9", 99.900, 137.950], ["M9", 99.900, 143.283], ["M9", 110.700, 132.617], ["M9", 110.700, 137.950], ["M9", 110.700, 143.283], ["M9", 99.900, 212.617], ["M9", 99.900, 217.950], ["M9", 99.900, 223.283], ["M9", 110.700, 212.617], ["M9", 110.700, 217.950], ["M9", 110.700, 223.283], ["M9", 99.900, 292.617], ["M9", 99.900, 297.950], ["M9", 99.900, 303.283], ["M9", 110.700, 292.617], ["M9", 110.700, 297.950], ["M9", 110.700, 303.283], ["M9", 143.100, 12.617], ["M9", 143.100, 17.950], ["M9", 143.100, 23.283], ["M9", 143.100, 92.617], ["M9", 143.100, 97.950], ["M9", 143.100, 103.283], ["M9", 143.100, 172.617], ["M9", 143.100, 177.950], ["M9", 143.100, 183.283], ["M9", 143.100, 252.617], ["M9", 143.100, 257.950], ["M9", 143.100, 263.283], ["M9", 186.300, 52.617], ["M9", 186.300, 57.950], ["M9", 186.300, 63.283], ["M9", 186.300, 132.617], ["M9", 186.300, 137.950], ["M9", 186.300, 143.283], ["M9", 186.300, 212.617], ["M9", 186.300, 217.950], ["M9", 186.300, 223.283], ["M9", 186.300, 292.617], ["M9", 186.300, 297.950], ["M9", 186.300, 303.283], ["M9", 218.700, 12.617], ["M9", 218.700, 17.950], ["M9", 218.700, 23.283], ["M9", 229.500, 12.617], ["M9", 229.500, 17.950], ["M9", 229.500, 23.283], ["M9", 218.700, 92.617], ["M9", 218.700, 97.950], ["M9", 218.700, 103.283], ["M9", 229.500, 92.617], ["M9", 229.500, 97.950], ["M9", 229.500, 103.283], ["M9", 218.700, 172.617], ["M9", 218.700, 177.950], ["M9", 218.700, 183.283], ["M9", 229.500, 172.617], ["M9", 229.500, 177.950], ["M9", 229.500, 183.283], ["M9", 218.700, 252.617], ["M9", 218.700, 257.950], ["M9", 218.700, 263.283], ["M9", 229.500, 252.617], ["M9", 229.500, 257.950], ["M9", 229.500, 263.283]]
