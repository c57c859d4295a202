"""Keila-FEC reference model"""
