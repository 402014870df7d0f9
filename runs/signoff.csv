name,figure,value
mpu,bench_cancel_sort_latency_cycles,12
mpu,bench_crossing_cycles,35
mpu,bench_segments_per_crossing,128
mpu,bench_traffic_begin_ns,4169
mpu,bench_traffic_end_ns,5428
