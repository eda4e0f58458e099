.. Written by scripts/model_check.py from the tables of each revision, mode and corner.

======== ===== ====== ======= ============ =============================================================== =============== =====
revision mode  corner figures within limit largest difference                                              most optimistic named
======== ===== ====== ======= ============ =============================================================== =============== =====
A        func  ss     4464    4464         -0.2 ps, hold ``bus_in[55]`` rise at buf_4                      +0.1 ps         0
A        func  tt     4464    4464         -0.2 ps, output_max ``handoff_state[19]`` fall at buf_4         +0.1 ps         0
A        func  ff     4464    4464         +0.2 ps, hold ``presetn`` rise at buf_4                         +0.2 ps         0
A        shift ss     4512    4512         -0.2 ps, hold ``bus_in[55]`` rise at buf_4                      +0.1 ps         0
A        shift tt     4512    4512         -0.2 ps, output_max ``handoff_state[19]`` fall at buf_4         +0.1 ps         0
A        shift ff     4512    4512         -0.3 ps, setup ``rst_n`` rise at buf_4                          +0.2 ps         0
B        func  ss     4464    4464         -0.2 ps, hold ``scan_in[5]`` fall at buf_4                      +0.1 ps         0
B        func  tt     4464    4464         +0.2 ps, hold ``bus_in[62]`` rise at buf_4                      +0.2 ps         0
B        func  ff     4464    4464         -0.1 ps, output_max ``bus_out[10]`` fall at 0.0100000/0.0100000 +0.1 ps         0
B        shift ss     4512    4512         -0.2 ps, hold ``scan_in[5]`` fall at buf_4                      +0.1 ps         0
B        shift tt     4512    4512         +0.2 ps, hold ``bus_in[62]`` rise at buf_4                      +0.2 ps         0
B        shift ff     4512    4512         -0.1 ps, output_max ``bus_out[10]`` fall at 0.0100000/0.0100000 +0.1 ps         0
C        func  ss     4464    4464         -0.1 ps, output_max ``bus_out[13]`` fall at 0.0100000/0.0100000 +0.1 ps         0
C        func  tt     4464    4464         +0.2 ps, hold ``bus_in[62]`` rise at buf_4                      +0.2 ps         0
C        func  ff     4464    4464         -0.2 ps, hold ``bus_in[14]`` rise at buf_4                      +0.1 ps         0
C        shift ss     4512    4512         -0.2 ps, hold ``presetn`` rise at buf_4                         +0.1 ps         0
C        shift tt     4512    4512         +0.2 ps, hold ``bus_in[62]`` rise at buf_4                      +0.2 ps         0
C        shift ff     4512    4512         -0.2 ps, hold ``bus_in[14]`` rise at buf_4                      +0.1 ps         0
======== ===== ====== ======= ============ =============================================================== =============== =====
