"""Bit-exact reference model of the MAPOCHO-ATVD channel and correlator."""
