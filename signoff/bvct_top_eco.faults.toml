# Faults of release 3.3's last order error, each leaving out one part of its behaviour
