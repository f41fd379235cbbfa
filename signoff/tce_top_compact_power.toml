# written by 'make top-power-sources' from the bump plan of flow/top/pdn.tcl
[power]
sources.VDD = [["M9", 8.100, 12.617], ["M9", 8.100, 17.950], ["M9", 8.100, 23.283], ["M9", 18.900, 12.617], ["M9", 18.900, 17.950], ["M9", 18.900, 23.283], ["M9", 8.100, 92.617], ["M9", 8.100, 97.950], ["M9", 8.100, 103.283], ["M9", 18.900, 92.617], ["M9", 18.900, 97.950], ["M9", 18.900, 103.283], ["M9", 8.100, 172.617], ["M9", 8.100, 177.950], ["M9", 8.100, 183.283], ["M9", 18.900, 172.617], ["M9", 18.900, 177.950], ["M9", 18.900, 183.283], ["M9", 8.100, 252.617], ["M9", 8.100, 257.950], ["M9", 8.100, 263.283], ["M9", 18.900, 252.617], ["M9", 18.900, 257.950], ["M9", 18.900, 263.283], ["M9", 51.300, 52.617], ["M9", 51.300, 57.950], ["M9", 51.300, 63.283], ["M9", 62.100, 52.617], ["M9", 62.100, 57.950], ["M9", 62.100, 63.283], ["M9", 51.300, 132.617], ["M9", 51.300, 137.950], ["M9", 51.300, 143.283], ["M9", 62.100, 132.617], ["M9", 62.100, 137.950], ["M9", 62.100, 143.283], ["M9", 51.300, 212.617], ["M9", 51.300, 217.950], ["M9", 51.300, 223.283], ["M9", 62.100, 212.617], ["M9", 62.100, 217.950], ["M9", 62.100, 223.283], ["M9", 51.300, 292.617], ["M9", 51.300, 297.950], ["M9", 51.300, 303.283], ["M9", 62.100, 292.617], ["M9", 62.100, 297.950], ["M9", 62.100, 303.283], ["M9", 94.500, 12.617], ["M9", 94.500, 17.950], ["M9", 94.500, 23.283], ["M9", 94.500, 92.617], ["M9", 94.500, 97.950], ["M9", 94.500, 103.283], ["M9", 94.500, 172.617], ["M9", 94.500, 177.950], ["M9", 94.500, 183.283], ["M9", 94.500, 252.617], ["M9", 94.500, 257.950], ["M9", 94.500, 263.283], ["M9", 126.900, 52.617], ["M9", 126.900, 57.950], ["M9", 126.900, 63.283], ["M9", 137.700, 52.617], ["M9", 137.700, 57.950], ["M9", 137.700, 63.283], ["M9", 126.900, 132.617], ["M9", 126.900, 137.950], ["M9", 126.900, 143.283], ["M9", 137.700, 132.617], ["M9", 137.700, 137.950], ["M9", 137.700, 143.283], ["M9", 126.900, 212.617], ["M9", 126.900, 217.950], ["M9", 126.900, 223.283], ["M9", 137.700, 212.617], ["M9", 137.700, 217.950], ["M9", 137.700, 223.283], ["M9", 126.900, 292.617], ["M9", 126.900, 297.950], ["M9", 126.900, 303.283], ["M9", 137.700, 292.617], ["M9", 137.700, 297.950], ["M9", 137.700, 303.283], ["M9", 170.100, 12.617], ["M9", 170.100, 17.950], ["M9", 170.100, 23.283], ["M9", 180.900, 12.617], ["M9", 180.900, 17.950], ["M9", 180.900, 23.283], ["M9", 170.100, 92.617], ["M9", 170.100, 97.950], ["M9", 170.100, 103.283], ["M9", 180.900, 92.617], ["M9", 180.900, 97.950], ["M9", 180.900, 103.283], ["M9", 170.100, 172.617], ["M9", 170.100, 177.950], ["M9", 170.100, 183.283], ["M9", 180.900, 172.617], ["M9", 180.900, 177.950], ["M9", 180.900, 183.283], ["M9", 170.100, 252.617], ["M9", 170.100, 257.950], ["M9", 170.100, 263.283], ["M9", 180.900, 252.617], ["M9", 180.900, 257.950], ["M9", 180.900, 263.283], ["M9", 213.300, 52.617], ["M9", 213.300, 57.950], ["M9", 213.300, 63.283], ["M9", 213.300, 132.617], ["M9", 213.300, 137.950], ["M9", 213.300, 143.283], ["M9", 213.300, 212.617], ["M9", 213.300, 217.950], ["M9", 213.300, 223.283], ["M9", 213.300, 292.617], ["M9", 213.300, 297.950], ["M9", 213.300, 303.283]]
sources.VSS = [["M9", 13.500, 52.617], ["M9", 13.500, 57.950], ["M9", 13.500, 63.283], ["M9", 13.500, 132.617], ["M9", 13.500, 137.950], ["M9", 13.500, 143.283], ["M9", 13.500, 212.617], ["M9", 13.500, 217.950], ["M9", 13.500, 223.283], ["M9", 13.500, 292.617], ["M9", 13.500, 297.950], ["M9", 13.500, 303.283], ["M9", 56.700, 12.617], ["M9", 56.700, 17.950], ["M9", 56.700, 23.283], ["M9", 56.700, 92.617], ["M9", 56.700, 97.950], ["M9", 56.700, 103.283], ["M9", 56.700, 172.617], ["M9", 56.700, 177.950], ["M9", 56.700, 183.283], ["M9", 56.700, 252.617], ["M9", 56.700, 257.950], ["M9", 56.700, 263.283], ["M9", 89.100, 52.617], ["M9", 89.100, 57.950], ["M9", 89.100, 63.283], ["M9", 99.900, 52.617], ["M9", 99.900, 57.950], ["M9", 99.900, 63.283], ["M9", 89.100, 132.617], ["M9", 89.100, 137.950], ["M9", 89.100, 143.283], ["M9", 99.900, 132.617], ["M9", 99.900, 137.950], ["M9", 99.900, 143.283], ["M9", 89.100, 212.617], ["M9", 89.100, 217.950], ["M9", 89.100, 223.283], ["M9", 99.900, 212.617], ["M9", 99.900, 217.950], ["M9", 99.900, 223.283], ["M9", 89.100, 292.617], ["M9", 89.100, 297.950], ["M9", 89.100, 303.283], ["M9", 99.900, 292.617], ["M9", 99.900, 297.950], ["M9", 99.900, 303.283], ["M9", 132.300, 12.617], ["M9", 132.300, 17.950], ["M9", 132.300, 23.283], ["M9", 132.300, 92.617], ["M9", 132.300, 97.950], ["M9", 132.300, 103.283], ["M9", 132.300, 172.617], ["M9", 132.300, 177.950], ["M9", 132.300, 183.283], ["M9", 132.300, 252.617], ["M9", 132.300, 257.950], ["M9", 132.300, 263.283], ["M9", 175.500, 52.617], ["M9", 175.500, 57.950], ["M9", 175.500, 63.283], ["M9", 175.500, 132.617], ["M9", 175.500, 137.950], ["M9", 175.500, 143.283], ["M9", 175.500, 212.617], ["M9", 175.500, 217.950], ["M9", 175.500, 223.283], ["M9", 175.500, 292.617], ["M9", 175.500, 297.950], ["M9", 175.500, 303.283], ["M9", 207.900, 12.617], ["M9", 207.900, 17.950], ["M9", 207.900, 23.283], ["M9", 218.700, 12.617], ["M9", 218.700, 17.950], ["M9", 218.700, 23.283], ["M9", 207.900, 92.617], ["M9", 207.900, 97.950], ["M9", 207.900, 103.283], ["M9", 218.700, 92.617], ["M9", 218.700, 97.950], ["M9", 218.700, 103.283], ["M9", 207.900, 172.617], ["M9", 207.900, 177.950], ["M9", 207.900, 183.283], ["M9", 218.700, 172.617], ["M9", 218.700, 177.950], ["M9", 218.700, 183.283], ["M9", 207.900, 252.617], ["M9", 207.900, 257.950], ["M9", 207.900, 263.283], ["M9", 218.700, 252.617], ["M9", 218.700, 257.950], ["M9", 218.700, 263.283]]
