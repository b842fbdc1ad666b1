# Spare cells used by the metal-only ECO
