"""Bit-exact reference model of Anadyr-EQ."""
