#include "sat.h"

int main(int argc, char** argv)
{
    return tre::sat_command(argc, argv);
}
