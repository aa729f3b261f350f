`timescale 1ps/1fs
