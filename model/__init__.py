# Fanout engine reference model
