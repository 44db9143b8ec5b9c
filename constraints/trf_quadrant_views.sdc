# Timing views are written without the driving cell of the ports.
set timing_view 1
source [file join [file dirname [info script]] trf_quadrant.sdc]
