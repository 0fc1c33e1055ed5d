# Hand-off views of release 2.0
