"""Ennis-LDPC reference model"""
