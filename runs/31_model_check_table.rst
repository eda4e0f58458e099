.. Written by scripts/model_check.py from the tables of each revision and corner.

======== ====== ======= ============ ======================================== =====
revision corner figures within limit largest difference                       named
======== ====== ======= ============ ======================================== =====
A        ss     1486    1486         +1.0 ps, output_max ``bus_out[37]`` rise 0
A        tt     1486    1486         +0.8 ps, output_max ``bus_out[28]`` rise 0
A        ff     1486    1486         +0.6 ps, output_max ``bus_out[27]`` rise 0
B        ss     1486    1486         +1.0 ps, output_max ``bus_out[39]`` rise 0
B        tt     1486    1486         +0.8 ps, output_max ``bus_out[28]`` rise 0
B        ff     1486    1486         +0.5 ps, output_max ``bus_out[20]`` rise 0
C        ss     1486    1486         +0.9 ps, output_max ``bus_out[34]`` rise 0
C        tt     1486    1486         +0.8 ps, output_max ``bus_out[12]`` rise 0
C        ff     1486    1486         +0.6 ps, output_max ``bus_out[27]`` rise 0
======== ====== ======= ============ ======================================== =====
