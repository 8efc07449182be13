-nospecify
--timescale 1ns/1ps
--threads 4
--build-threads 4
