// Time scale of the top bench runs

`timescale 1ns/1ps
