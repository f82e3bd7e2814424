"""Issoudun-FMX reference model."""
