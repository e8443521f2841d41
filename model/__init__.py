"""Bit-exact reference model of ddm_demux."""
