# Spares that the metal-only mapping passes over, each with the reason found in a route
